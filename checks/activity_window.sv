`timescale 1ns/1ps
module activity_window;

  string file_name;
  real from_ns;
  real to_ns;

  // cell pins of both levels, from +window_from_ns to +window_to_ns, then the run ends
  initial begin
    if ($value$plusargs("window_vcd=%s", file_name) && $value$plusargs("window_from_ns=%f", from_ns)
        && $value$plusargs("window_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(2, eic_tb.dut);
      $dumpvars(2, eic_tb.dut.u_pipe0);
      $dumpvars(2, eic_tb.dut.u_pipe1);
      $dumpvars(2, eic_tb.dut.u_pipe2);
      $dumpvars(2, eic_tb.dut.u_pipe3);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
