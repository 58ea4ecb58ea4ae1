`timescale 1ns/1ps

module idle_ratio_tb;

  denc_tb bench ();

  // activity of the design over one window of the bench's run, which ends the run
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("TRACE %0.3f %0.3f ns", from_ns, $realtime);
      $finish;
    end
  end

endmodule
