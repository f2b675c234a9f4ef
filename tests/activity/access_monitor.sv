// Per-cycle trace of a few enables, written by a monitor bound into the design.
module access_monitor #(
  parameter int    WIDTH = 1,
  parameter string FIELDS = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] sample
);

  timeunit 1ns;
  timeprecision 1ps;

  int    trace;
  string folder;
  real   stop_ns;

  // One file per bound instance, named after its place in the hierarchy.
  initial begin
    if (!$value$plusargs("access_trace=%s", folder)) begin
      folder = ".";
    end
    trace = $fopen($sformatf("%s/%m.trace", folder), "w");
    if (trace == 0) begin
      $display("ACCESS ERROR can't write a trace in %s", folder);
      $finish;
    end
    $fwrite(trace, "# %s\n", FIELDS);
  end

  // Sampled ahead of the edge, as the macros and registers see them.
  always @(posedge clk) begin
    $fwrite(trace, "%0.3f %b\n", $realtime, sample);
  end

  // A run cut short on purpose, for the harness's own test.
  initial begin
    if ($value$plusargs("access_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACCESS STOP at %0.1f ns", stop_ns);
      $finish;
    end
  end

  final begin
    $fclose(trace);
  end

endmodule
