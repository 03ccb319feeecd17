// Pre-merge of sectors 0 to 2

module seed_premerge
  import jet_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // finished table of sector 0, 1 or 2
  input  logic               sector_load,
  input  logic [1:0]         sector_index,
  input  logic [14*26-1:0]   sector_entries,

  // merged list, three banks read by the settle (entry k in bank k mod 3)
  input  logic [3*4-1:0]     read_address,
  output logic [3*31-1:0]    read_data,
  output logic [5:0]         list_count,
  output logic               list_done
);

  localparam int DEPTH   = SECTOR_SEED_CAP;
  localparam int ENTRY_W = 26;
  // list entry {et, eta, local column, sector, entry}
  localparam int LIST_W  = ET_W + ETA_W + 4 + 2 + 4;
  localparam int ORDER_W   = ET_W + ETA_W;

  // The sector table is shifted out of this register one entry at a time.
  logic [DEPTH*ENTRY_W-1:0] source;
  logic [1:0]               source_sector;
  logic [3:0]               source_entry;

  // 0: copy sector 0 to list A, 1: merge A and sector 1 into list B,
  // 2: merge B and sector 2 into list A
  logic       running;
  logic [1:0] phase;
  logic [5:0] count_a;
  logic [4:0] count_b;

  // list A in three banks (entry k in bank k mod 3), list B in one
  logic [LIST_W-1:0] bank0 [16];
  logic [LIST_W-1:0] bank1 [16];
  logic [LIST_W-1:0] bank2 [16];
  logic [LIST_W-1:0] list_b [32];

  // Clear the lists at configuration. The settle compares the heads past
  // the end of the list too (they lose by their valid bit), and this keeps
  // unwritten entries from reaching it as unknown values in simulation.
  initial begin
    for (int row = 0; row < 16; row++) begin
      bank0[row] = '0;
      bank1[row] = '0;
      bank2[row] = '0;
    end
    for (int row = 0; row < 32; row++)
      list_b[row] = '0;
  end

  // entry of the list being read that follows the head, and the next entry
  // to write
  logic [5:0] read_index;
  logic [1:0] read_bank;
  logic [3:0] read_row;
  logic [5:0] write_index;
  logic [1:0] write_bank;
  logic [3:0] write_row;

  // The settle owns the read ports of list A except while sector 1 is
  // merged, when no frame can be settling (a frame is settled before column
  // 16 of the next one).
  logic [3:0]        address [3];
  logic [LIST_W-1:0] bank_data [3];
  logic [LIST_W-1:0] next_entry;

  always_comb begin
    // The settle is idle when sector 1 is loaded and drives row 0, which
    // gives the first entry of list A to the head.
    for (int bank = 0; bank < 3; bank++)
      address[bank] = running && phase == 2'd1 ? read_row : read_address[bank*4 +: 4];
    bank_data[0] = bank0[address[0]];
    bank_data[1] = bank1[address[1]];
    bank_data[2] = bank2[address[2]];
    read_data = {bank_data[2], bank_data[1], bank_data[0]};
    if (phase == 2'd1 && !sector_load)
      case (read_bank)
        2'd0:    next_entry = bank_data[0];
        2'd1:    next_entry = bank_data[1];
        default: next_entry = bank_data[2];
      endcase
    else if (sector_load && sector_index == 2'd1)
      next_entry = bank_data[0];
    else
      next_entry = list_b[sector_load ? 5'd0 : read_index[4:0]];
  end

  // The list head is a register, loaded from the entry that follows it, so
  // that the compare starts from registers.
  logic              head_valid;
  logic [LIST_W-1:0] head;
  logic              source_valid;
  logic [LIST_W-1:0] source_head;
  logic              take_list;
  logic              take_source;
  logic [LIST_W-1:0] chosen;

  // a beats b, each given as {et, eta}
  function automatic logic beats(input logic [ORDER_W-1:0] a, input logic [ORDER_W-1:0] b, input logic tie_to_a);
    return seed_beats(a[ORDER_W-1 -: ET_W], a[ETA_W-1:0], b[ORDER_W-1 -: ET_W], b[ETA_W-1:0], tie_to_a);
  endfunction

  // The table is not shifted but read through a one-hot pointer into a head
  // register, which keeps the take off the enables of the whole table.
  logic [ENTRY_W-1:0] source_now;
  logic [DEPTH:0]     source_after;
  logic [ENTRY_W-1:0] source_next;

  always_comb begin
    source_next = '0;
    for (int entry = 1; entry < DEPTH; entry++)
      if (source_after[entry])
        source_next |= source[entry*ENTRY_W +: ENTRY_W];
  end

  always_comb begin
    source_valid = running && source_now[ENTRY_W-1];
    source_head  = {source_now[ENTRY_W-2:0], source_sector, source_entry};
    // the list holds lower sectors, so it wins ties
    take_list    = running && head_valid && (!source_valid || beats(head[LIST_W-1 -: ORDER_W], source_head[LIST_W-1 -: ORDER_W], 1'b1));
    take_source  = source_valid && !take_list;
    chosen       = take_list ? head : source_head;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= 1'b0;
      list_done  <= 1'b0;
      list_count <= '0;
    end else if (sector_load) begin
      running   <= 1'b1;
      list_done <= 1'b0;
      if (sector_index == 2'd2)
        list_count <= '0;
    end else if (running) begin
      if (!take_list && !take_source) begin
        running   <= 1'b0;
        list_done <= phase == 2'd2;
      end
      if (phase == 2'd2 && (take_list || take_source))
        list_count <= list_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sector_load) begin
      source        <= sector_entries;
      source_now    <= sector_entries[0 +: ENTRY_W];
      source_after  <= (DEPTH+1)'(2);
      source_sector <= sector_index;
      source_entry  <= '0;
      phase         <= sector_index;
      head          <= next_entry;
      head_valid    <= (sector_index == 2'd1 && count_a != '0) || (sector_index == 2'd2 && count_b != '0);
      read_index    <= 6'd1;
      read_bank     <= 2'd1;
      read_row      <= '0;
      write_index   <= '0;
      write_bank    <= '0;
      write_row     <= '0;
    end else if (running) begin
      if (take_source) begin
        source_entry <= source_entry + 4'd1;
        source_now   <= source_next;
        source_after <= {source_after[DEPTH-1:0], 1'b0};
      end
      if (take_list) begin
        head       <= next_entry;
        head_valid <= phase == 2'd1 ? read_index < count_a : read_index < {1'b0, count_b};
        read_index <= read_index + 6'd1;
        read_bank  <= read_bank == 2'd2 ? 2'd0 : read_bank + 2'd1;
        if (read_bank == 2'd2)
          read_row <= read_row + 4'd1;
      end
      if (take_list || take_source) begin
        write_index <= write_index + 6'd1;
        write_bank  <= write_bank == 2'd2 ? 2'd0 : write_bank + 2'd1;
        if (write_bank == 2'd2)
          write_row <= write_row + 4'd1;
      end
      // The count of a list follows the entries written while it is being
      // built, so its enable does not wait for the take. It is read only
      // in the next phase.
      if (phase == 2'd0)
        count_a <= write_index;
      if (phase == 2'd1)
        count_b <= write_index[4:0];
    end
  end

  // write the chosen entry to list A or B
  always_ff @(posedge clk) begin
    if (running && (take_list || take_source)) begin
      if (phase == 2'd1)
        list_b[write_index[4:0]] <= chosen;
      else begin
        if (write_bank == 2'd0)
          bank0[write_row] <= chosen;
        if (write_bank == 2'd1)
          bank1[write_row] <= chosen;
        if (write_bank == 2'd2)
          bank2[write_row] <= chosen;
      end
    end
  end

endmodule
