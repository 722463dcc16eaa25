# Break a copy of a Liberty model: drop every timing group of one input and
# cut the delay tables of one output by a tenth.
import re
import sys

DROPPED = "s_axis_tdata[5]"
SCALED = "m_axis_tvalid"
SCALE = 0.9


def pin_span(text, name):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"model_broken: no pin {name}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    sys.exit(f"model_broken: pin {name} is not closed")


def drop_timing(body):
    result, count = [], 0
    position = 0
    for match in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
        if match.start() < position:
            continue
        depth = 0
        for index in range(match.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            if depth == 0:
                break
        result.append(body[position:match.start()])
        position = index + 1
        count += 1
    result.append(body[position:])
    return "".join(result), count


def scale_delays(body):
    count = 0

    def scale_table(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?",
                        lambda number: f"{float(number.group(0)) * SCALE:.6g}", match.group(2))
        return match.group(1) + values
    body = re.sub(r'(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*)(\([^;]*\))', scale_table, body)
    return body, count


def main():
    source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()

    start, end = pin_span(text, DROPPED)
    body, dropped = drop_timing(text[start:end])
    if not dropped:
        sys.exit(f"model_broken: {DROPPED} has no timing group")
    text = text[:start] + body + text[end:]

    start, end = pin_span(text, SCALED)
    body, scaled = scale_delays(text[start:end])
    if not scaled:
        sys.exit(f"model_broken: {SCALED} has no delay table")
    text = text[:start] + body + text[end:]

    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: {dropped} timing groups of {DROPPED} dropped, {scaled} delay tables of {SCALED} scaled")


if __name__ == "__main__":
    main()
