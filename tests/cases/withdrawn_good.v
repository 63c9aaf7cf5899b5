module withdrawn_good (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y
);

  wire n1;
  wire n2;

  sg13g2_nand2_1 u_low (
    .A(a),
    .B(b),
    .Y(n1)
  );

  sg13g2_nand2_1 u_high (
    .A(c),
    .B(d),
    .Y(n2)
  );

  sg13g2_or2_1 u_join (
    .A(n1),
    .B(n2),
    .X(y)
  );

endmodule
