// Tiled tower store of one engine

module cone_store
  import jet_pkg::*;
#(
  parameter int SECTOR = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 half_valid,
  input  logic                 half_high,
  input  logic [PHI_W-1:0]     half_phi,
  input  logic [1:0]           half_slot,
  input  logic [16*ET_W-1:0]   half_rows,

  input  logic [1:0]           read_slot,
  input  logic [15:0]          read_half,
  input  logic [4:0]           read_column,
  output logic [16*ET_W-1:0]   read_et
);

  localparam logic [PHI_W-1:0] COLUMN_OFFSET = PHI_W'(HALO_COLS - SECTOR_COLS * SECTOR);

  logic [PHI_W-1:0]   local_column;
  logic               in_store;
  logic               write_enable;
  logic [7:0]         write_address;
  logic [16*ET_W-1:0] write_rows;

  // map phi to a local column
  assign local_column = half_phi + COLUMN_OFFSET;
  assign in_store     = local_column < PHI_W'(SECTOR_COLS + 2 * HALO_COLS);

  // Register the half column next to the banks. The enable depends on the
  // sector, so synthesis keeps one copy per engine instead of merging them
  // into one register that drives all four stores.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_enable <= 1'b0;
    else     write_enable <= half_valid && in_store;

  always_ff @(posedge clk)
    if (half_valid && in_store) begin
      write_address <= {half_slot, half_high, local_column[4:0]};
      write_rows    <= half_rows;
    end

  // place row eta in bank eta mod 16
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    cone_bank u_bank (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_rows[bank*ET_W +: ET_W]),
      .read_address  ({read_slot, read_half[bank], read_column}),
      .read_data     (read_et[bank*ET_W +: ET_W])
    );
  end

endmodule
