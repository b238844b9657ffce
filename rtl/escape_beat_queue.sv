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
  // land in different banks. Each bank has its own pointers, and an entry
  // loads through its clock gate on a single decode of its bank's pointer.
  localparam int BANK_DEPTH = DEPTH / 2;

  logic write_bank;
  logic read_bank;
  logic [1:0][5:0] write_pointer;
  logic [1:0][5:0] read_pointer;
  logic [1:0] bank_write;
  logic [1:0][59:0] bank_beat;
  logic [1:0][BANK_DEPTH-1:0][59:0] entry;

  // the first beat of a push goes to the write bank, a second one to the other
  assign bank_write[0] = write_bank ? push_count == 2'd2 : push_count != 2'd0;
  assign bank_write[1] = write_bank ? push_count != 2'd0 : push_count == 2'd2;
  assign bank_beat[0] = write_bank ? push_beat[1] : push_beat[0];
  assign bank_beat[1] = write_bank ? push_beat[0] : push_beat[1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < BANK_DEPTH; e++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && write_pointer[b] == 6'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [59:0] value;

      always_ff @(posedge entry_clock) begin
        value <= bank_beat[b];
      end

      assign entry[b][e] = value;
    end
  end

  assign head_beat = entry[read_bank][read_pointer[read_bank]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          write_pointer[b] <= (write_pointer[b] == 6'(BANK_DEPTH - 1)) ? 6'd0 : write_pointer[b] + 6'd1;
        end
      end
      if (push_count == 2'd1) begin
        write_bank <= !write_bank;
      end
      if (pop) begin
        read_pointer[read_bank] <= (read_pointer[read_bank] == 6'(BANK_DEPTH - 1)) ? 6'd0
                                   : read_pointer[read_bank] + 6'd1;
        read_bank <= !read_bank;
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
