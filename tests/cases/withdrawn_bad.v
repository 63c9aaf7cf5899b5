module withdrawn_bad (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y,
  output wire z
);

  wire n1;

  sg13g2_nand4_1 u_nand (
    .A(a),
    .B(b),
    .C(c),
    .D(d),
    .Y(n1)
  );

  sg13g2_inv_1 u_inv (
    .A(n1),
    .Y(y)
  );

  sg13g2_nand2_1 u_pair (
    .A(a),
    .B(b),
    .Y(z)
  );

endmodule
