module recon_output (
  input  logic clk,
  input  logic rst,

  input  logic hand_over,
  input  logic hand_set,
  output logic [1:0] set_busy,
  input  logic [1:0][6:0] set_ctu,
  input  logic [1:0] set_first,

  output logic read_ce,
  output logic read_set,
  output logic [1:0] read_bank,
  output logic [7:0] read_addr,
  input  logic [1:0][3:0][127:0] read_data,

  output logic recon_valid,
  output logic recon_last,
  output logic [127:0] recon_data,
  input  logic recon_ready
);

  typedef struct packed {
    logic last;
    logic [127:0] data;
  } beat_t;

  logic stream_set;
  logic [9:0] beat;
  logic issued_all;
  logic [1:0] held;
  logic arrive;
  logic arrive_first;
  logic arrive_last;
  logic arrive_set;
  logic [1:0] arrive_bank;
  beat_t arriving;
  logic pop;
  logic finish;

  // output register and two skid entries behind it
  beat_t [1:0] skid;
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write_index;
  logic skid_read_index;
  logic skid_write;
  logic out_free;
  logic out_load;

  assign pop = recon_valid & recon_ready;
  assign finish = pop & recon_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (hand_over && hand_set == 1'(s)) begin
          set_busy[s] <= 1'b1;
        end else if (finish && stream_set == 1'(s)) begin
          set_busy[s] <= 1'b0;
        end
      end
    end
  end

  // reads, at most three beats held or in flight
  assign held = 2'(recon_valid) + skid_count + 2'(arrive);
  assign read_ce = set_busy[stream_set] & ~issued_all & (held != 2'd3);
  assign read_set = stream_set;
  assign read_bank = beat[8:7];
  assign read_addr = {beat[9], beat[3], beat[6:4], beat[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_set <= 1'b0;
      beat <= '0;
      issued_all <= 1'b0;
      arrive <= 1'b0;
    end else begin
      arrive <= read_ce;
      if (read_ce) begin
        beat <= beat + 10'd1;
        if (beat == 10'd1023) begin
          issued_all <= 1'b1;
        end
      end
      if (finish) begin
        stream_set <= ~stream_set;
        issued_all <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_ce) begin
      arrive_set <= stream_set;
      arrive_bank <= beat[8:7];
      arrive_first <= (beat == 10'd0) & set_first[stream_set];
      arrive_last <= (beat == 10'd1023);
    end
  end

  always_comb begin
    arriving.last = arrive_last;
    arriving.data = {arrive_first, set_ctu[arrive_set], read_data[arrive_set][arrive_bank][119:0]};
  end

  // every arrival is written into the next skid entry, which only counts when
  // the beat cannot go straight out, so the skid enables stay off recon_ready
  assign out_free = ~recon_valid | recon_ready;
  assign skid_read = out_free & (skid_count != 2'd0);
  assign out_load = out_free & (arrive | (skid_count != 2'd0));
  assign skid_write = arrive & ~(out_free & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (arrive) begin
      skid[skid_write_index] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      recon_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_write) - 2'(skid_read);
      if (skid_write) begin
        skid_write_index <= ~skid_write_index;
      end
      if (skid_read) begin
        skid_read_index <= ~skid_read_index;
      end
      if (out_free) begin
        recon_valid <= arrive | (skid_count != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_last <= 1'b0;
    end else if (out_load) begin
      recon_last <= (skid_count != 2'd0) ? skid[skid_read_index].last : arriving.last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      recon_data <= (skid_count != 2'd0) ? skid[skid_read_index].data : arriving.data;
    end
  end

  always_comb begin
    assert (!(skid_write && skid_count == 2'd2));
  end

endmodule
