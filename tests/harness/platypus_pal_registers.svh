// the register table at two lanes, for benches that include the harness

  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;

  // reset column
  localparam logic [31:0] RESET_VALUES [logic [7:0]] = '{
    8'h00: 32'h5041_4C02, 8'h01: 32'h0000_0000, 8'h02: 32'h0000_0000, 8'h03: 32'h0000_0112,
    8'h04: 32'h0000_0040, 8'h05: 32'h0000_0100, 8'h06: 32'h1E08_0404,
    8'h08: 32'd26214, 8'h09: 32'd23302, 8'h0A: 32'd20560, 8'h0B: 32'd18396, 8'h0C: 32'd16384,
    8'h0D: 32'd14564,
    8'h10: 32'd40, 8'h11: 32'd45, 8'h12: 32'd51, 8'h13: 32'd57, 8'h14: 32'd64, 8'h15: 32'd72
  };

  // bits of the read-write registers other than COMMIT
  localparam logic [31:0] FIELDS [logic [7:0]] = '{
    8'h03: 32'h0000_0FFF, 8'h04: 32'h0000_FFFF, 8'h05: 32'h0000_FFFF, 8'h06: 32'hFFFF_FFFF,
    8'h08: 32'h0000_FFFF, 8'h09: 32'h0000_FFFF, 8'h0A: 32'h0000_FFFF, 8'h0B: 32'h0000_FFFF,
    8'h0C: 32'h0000_FFFF, 8'h0D: 32'h0000_FFFF,
    8'h10: 32'h0000_00FF, 8'h11: 32'h0000_00FF, 8'h12: 32'h0000_00FF, 8'h13: 32'h0000_00FF,
    8'h14: 32'h0000_00FF, 8'h15: 32'h0000_00FF
  };

  // addresses that the table does not list, at both ends of the map and in its gaps
  localparam logic [7:0] UNLISTED [3] = '{8'h07, 8'h16, 8'hFF};
