// a netlist with a cell that no LEF file holds; the inverter census must fail on it
module census_case(clk, d, q);
  input clk;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_L r (.QN(qn), .CLK(clk), .D(d));
  INVx9_NOT_A_CELL u (.Y(q), .A(qn));
endmodule
