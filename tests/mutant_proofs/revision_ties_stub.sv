// The revision's tie cells, as constants
module revision_ties (
  output logic [3:0] minor
);
  assign minor = 4'd0;
endmodule
