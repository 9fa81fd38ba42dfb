// Elaboration of the block at each lane count.
module lanes_two_tb;
  arnstadt_nat #(.LANES(2)) u_dut ();

  initial begin
    $display("LANES CHECK: LANES = 2 elaborated");
    $finish;
  end
endmodule

module lanes_one_tb;
  arnstadt_nat #(.LANES(1)) u_dut ();

  initial begin
    $display("LANES CHECK: LANES = 1 elaborated");
    $finish;
  end
endmodule
