// Seed unit stand-in for routing trials

// Drives every settled-seed output from registers that fold the column
// stream, so the cone engines keep all of their logic, with a few thousand
// cells in place of the real unit. It is used only by diagnostic place and
// route runs of the rest of the image and computes nothing meaningful.
module seed_unit
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     col_valid,
  input  logic [PHI_W-1:0]         col_phi,
  input  logic [ETA_ROWS*ET_W-1:0] col_et,
  input  logic                     frame_start,
  input  logic [1:0]               frame_slot,
  output logic                     settle_done,
  output logic [1:0]               settle_slot,
  output logic                     settle_overflow,
  output logic [55:0]              seed_valid,
  output logic [55:0]              seed_survive,
  output logic [56*ETA_W-1:0]      seed_eta,
  output logic [56*PHI_W-1:0]      seed_phi,
  output logic [56*ET_W-1:0]       seed_et,
  output logic [56*6-1:0]          seed_rank,
  input  logic                     engines_done,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_err
);

  localparam int STATE_W = 56 * (2 + ETA_W + PHI_W + ET_W + 6);

  logic [STATE_W-1:0] fold;
  logic [STATE_W-1:0] held;
  logic [4:0]         delay;
  logic [1:0]         slot;
  logic               wait_engines;

  // fold each column into the state, 512 bits at a time
  always_ff @(posedge clk)
    if (col_valid)
      fold <= {fold[STATE_W-ETA_ROWS*ET_W-1:0], fold[STATE_W-1 -: ETA_ROWS*ET_W] ^ col_et};

  // settle 24 cycles after column 63
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay        <= '0;
      slot         <= '0;
      settle_done  <= 1'b0;
      wait_engines <= 1'b0;
    end else begin
      settle_done <= 1'b0;
      if (frame_start) slot <= frame_slot;
      if (col_valid && col_phi == 6'd63) delay <= 5'd24;
      else if (delay != '0) delay <= delay - 5'd1;
      if (delay == 5'd1) begin
        settle_done  <= 1'b1;
        wait_engines <= 1'b1;
      end
      if (engines_done) wait_engines <= 1'b0;
    end

  always_ff @(posedge clk)
    if (delay == 5'd1 && !wait_engines) begin
      held        <= fold;
      settle_slot <= slot;
    end

  assign {seed_valid, seed_survive, seed_eta, seed_phi, seed_et, seed_rank} = held;
  assign settle_overflow = held[0] ^ held[STATE_W-1];

  // register bus answers every access with an error
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= reg_req;
    end

  assign reg_rdata = {reg_we, reg_addr[14:0], reg_wdata[15:0]};

endmodule
