import re
import sys

path = sys.argv[1]
text = open(path).read()

if not re.search(r"^\s*input\s+scan_en\s*;", text, re.M):
    header = re.search(r"^module\s+\S+\(", text, re.M)
    end = text.index(");", header.end()) + 2
    text = text[:header.end()] + "scan_en, " + text[header.end():end] + "\n  input scan_en;" + text[end:]
    open(path, "w").write(text)
