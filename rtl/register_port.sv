module register_port (
  input  logic control_clk,
  input  logic control_rst,
  input  logic core_clk,
  input  logic core_rst,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic access,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // control side
  logic cross_req;
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic ack_seen;

  // core side
  logic req_seen;
  logic core_ack;
  logic [31:0] core_rdata;

  sync_cell u_ack_sync (
    .clk (control_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (req_seen)
  );

  // request and acknowledge
  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!cross_req && !reg_ack) begin
      if (reg_req && !ack_seen) begin
        cross_req <= 1'b1;
      end
    end else if (cross_req) begin
      if (ack_seen) begin
        cross_req <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // request fields held for the core
  always_ff @(posedge control_clk) begin
    if (!cross_req && !reg_ack && reg_req && !ack_seen) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // read data is stable once the core acknowledges
  always_ff @(posedge control_clk) begin
    if (cross_req && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // core access
  assign access = req_seen & ~core_ack & ~core_rst;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!req_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
