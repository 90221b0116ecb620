`timescale 1ns/1ps

// activity of the design between +power_from_ns and +power_to_ns, dumped for power analysis; the run ends there
module power_window;

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_dump=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, olomao_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power window %0.3f to %0.3f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind olomao_tb power_window u_power_window ();
