// Activity dump of the design under the top-level testbench, bound into it for the netlist power run.
module staysail_workload_dump;

  initial begin
    $dumpfile("activity.saif");
    $dumpvars(0, staysail_tb.dut);
  end

endmodule

bind staysail_tb staysail_workload_dump u_workload_dump ();
