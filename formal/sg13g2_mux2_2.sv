// behavioural model of the kit's sg13g2_mux2_2 for the proofs in this folder: X is A1 when S is 1
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule
