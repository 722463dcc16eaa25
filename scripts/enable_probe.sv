// Counts the core clock edges inside a time window at which each enable is high.
module mseq_enable_probe #(
  parameter int COUNT = 1
) (
  input logic             clk,
  input logic [COUNT-1:0] enable
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns;
  real    to_ns;
  string  path;
  longint cycles;
  longint high [COUNT];

  initial begin
    if (!$value$plusargs("census_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("census_to_ns=%f", to_ns)) to_ns = 1.0e18;
    if (!$value$plusargs("census_counts=%s", path)) path = "enable_counts.txt";
    cycles = 0;
    foreach (high[i]) high[i] = 0;
  end

  // The enables are read before the edge's updates, as the flops read them.
  always @(posedge clk)
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      for (int i = 0; i < COUNT; i++)
        if (enable[i] === 1'b1) high[i]++;
    end

  final begin
    int file;
    file = $fopen(path, "w");
    $fdisplay(file, "cycles %0d", cycles);
    for (int i = 0; i < COUNT; i++)
      $fdisplay(file, "%0d %0d", i, high[i]);
    $fclose(file);
  end

endmodule
