module escape_beat_queue
  import platypus_pal_pkg::*;
#(
  parameter int DEPTH = 96
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] push_count,
  input  logic [1:0][59:0] push_beat,
  input  logic pop,
  output logic [59:0] head_beat,
  output logic [6:0] used
);

  // Entries alternate between two banks, so the two beats of one push always
  // land in different banks and every entry has a single write source.

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_second;
  logic [1:0][59:0] bank_beat;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0][59:0] entry;

  assign write_second = (write_pointer == 7'(DEPTH - 1)) ? 7'd0 : write_pointer + 7'd1;

  always_comb begin
    if (write_pointer[0]) begin
      bank_beat[1] = push_beat[0];
      bank_beat[0] = push_beat[1];
    end else begin
      bank_beat[0] = push_beat[0];
      bank_beat[1] = push_beat[1];
    end
    for (int e = 0; e < DEPTH; e++) begin
      load[e] = (push_count != 2'd0 && write_pointer == 7'(e)) || (push_count == 2'd2 && write_second == 7'(e));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [59:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= bank_beat[e % 2];
    end

    assign entry[e] = value;
  end

  assign head_beat = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (push_count == 2'd1) begin
        write_pointer <= write_second;
      end else if (push_count == 2'd2) begin
        write_pointer <= (write_second == 7'(DEPTH - 1)) ? 7'd0 : write_second + 7'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 7'(DEPTH - 1)) ? 7'd0 : read_pointer + 7'd1;
      end
      used <= used + 7'(push_count) - 7'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(used) + 32'(push_count) <= DEPTH + 32'(pop));
      assert (!pop || used != 7'd0);
    end
  end


endmodule
