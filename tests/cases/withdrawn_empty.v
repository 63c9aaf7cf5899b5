module withdrawn_empty (
  input  wire a,
  output wire y
);

  assign y = a;

endmodule
