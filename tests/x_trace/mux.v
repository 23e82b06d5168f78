module mux (clock, data, select_in, same_out, mixed_out);
 input clock;
 input data;
 input select_in;
 output same_out;
 output mixed_out;
 wire select;
 wire select_n;
 wire hold_n;
 wire mixed;

 DFF select_reg (.CLK(clock),
    .D(select_in),
    .QN(select_n));
 INV select_inv (.A(select_n),
    .Y(select));
 AO22 same_mux (.A1(data),
    .A2(data),
    .B1(data),
    .B2(data),
    .Y(same_out));
 AO22 hold_mux (.A1(select),
    .A2(data),
    .B1(select_n),
    .B2(data),
    .Y(mixed));
 DFF hold_reg (.CLK(clock),
    .D(mixed),
    .QN(hold_n));
 INV out_inv (.A(hold_n),
    .Y(mixed_out));
endmodule
