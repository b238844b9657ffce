module entry_distance (
  input  logic [41:0] first,
  input  logic [41:0] second,
  output logic [15:0] distance
);

  // A negative difference is taken as its ones' complement here and its
  // missing one goes into the sum as a carry, so no component needs a second
  // subtractor.
  logic [2:0][14:0] difference;
  logic [2:0][13:0] magnitude;
  logic [2:0] negative;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      difference[c] = {1'b0, first[14*c +: 14]} - {1'b0, second[14*c +: 14]};
      negative[c] = difference[c][14];
      magnitude[c] = difference[c][13:0] ^ {14{negative[c]}};
    end
  end

  assign distance = 16'(magnitude[0]) + 16'(magnitude[1]) + 16'(magnitude[2]) + 16'(negative[0])
                    + 16'(negative[1]) + 16'(negative[2]);

endmodule
