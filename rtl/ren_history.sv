// ==========================================================================
// ren_history.sv  Rename history rows and retire returns
// ==========================================================================

module ren_history
  import ren_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            active,

  // Rename
  input  logic                            commit,
  input  logic                            has_branch,
  output logic                            history_ready,
  output logic [HISTORY_POINTER-1:0]      write_pointer,

  // Presented bundle
  input  logic                            present,
  input  logic [SLOTS-1:0]                slot_write,
  input  logic [SLOTS-1:0]                slot_class,
  input  logic [SLOTS-1:0][REG_WIDTH-1:0] slot_destination,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_old_tag,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_new_tag,

  // Restore
  input  logic                            restore,
  input  logic [HISTORY_POINTER-1:0]      restore_pointer,
  input  logic [2:0]                      restore_slot,
  input  logic                            restore_active,
  input  logic                            restore_active_next,
  input  logic                            restore_outstanding,
  input  logic                            restore_outstanding_next,
  input  logic                            retire_wait,

  // Retire
  input  logic                            ret_valid,
  output logic                            retire_seen,
  output logic                            retire_accept,
  output logic                            retire_branch,
  output logic                            error_ret_empty,
  output logic [2:0]                      push_count_int,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0] push_tags_int,
  output logic [2:0]                      push_count_vec,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0] push_tags_vec,
  output logic [7:0]                      outstanding,

  // SRAM
  output logic                            read_enable,
  output logic [6:0]                      read_address,
  input  logic [2:0][63:0]                read_data,
  output logic                            write_enable,
  output logic [6:0]                      write_address,
  output logic [2:0][63:0]                write_data,
  output logic [2:0][63:0]                write_mask
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [HISTORY_POINTER-1:0] present_pointer;
  logic [HISTORY_POINTER-1:0] retire_pointer;
  logic [HISTORY_POINTER-1:0] read_pointer;
  logic [HISTORY_ROWS-1:0]    row_branch;
  logic                       history_full;
  logic                       trim_valid;
  logic                       trim_write;
  logic [6:0]                 trim_row;
  logic [2:0]                 trim_slot;
  logic                       read_valid;
  logic [6:0]                 read_row;
  logic                       oldest_branch;

  assign outstanding = present_pointer - retire_pointer;

  // --------------------------------------------------------------------------
  // Retire acceptance
  // --------------------------------------------------------------------------
  // ret_valid is registered at the port and accepted in the next cycle,
  // against the pointers that then describe the port cycle. Until a restore
  // gives the history position, the only bundle that can still be
  // outstanding is the one holding the redirected branch.
  logic                       outstanding_now;
  logic                       outstanding_next;
  logic [HISTORY_POINTER-1:0] write_next;
  logic [HISTORY_POINTER-1:0] present_next;
  logic [HISTORY_POINTER-1:0] retire_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_seen <= 1'b0;
    end else begin
      retire_seen <= active & ret_valid;
    end
  end

  assign outstanding_now = restore_active
                         ? restore_outstanding
                         : present_pointer != retire_pointer;

  assign retire_accept = retire_seen & outstanding_now;
  assign retire_branch = oldest_branch;
  assign retire_next   = retire_pointer + HISTORY_POINTER'(retire_accept);

  // The empty test is made in the port cycle, on the state that the next
  // cycle holds, because ERROR clears only the events of the cycle in which
  // its write completes
  assign outstanding_next = restore_active_next
                          ? restore_outstanding_next
                          : present_next != retire_next;

  assign error_ret_empty = active & ret_valid & ~outstanding_next;

  // A full history is freed by the registered retire in its own cycle
  assign history_ready = ~history_full | retire_seen;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [HISTORY_POINTER-1:0] used_next;
  logic                       read_issue;

  always_comb begin
    if (restore) begin
      write_next   = restore_pointer + HISTORY_POINTER'(1);
      present_next = restore_pointer + HISTORY_POINTER'(1);
    end else begin
      write_next   = write_pointer + HISTORY_POINTER'(commit);
      present_next = present_pointer + HISTORY_POINTER'(present);
    end
  end

  // The retire input enters the full flag last to keep it off the
  // subtraction. A rename can take the row that the registered retire frees
  // in its own cycle, so the count before that retire can reach 129.
  assign used_next  = write_next - retire_pointer;
  assign read_issue = (read_pointer != retire_pointer) & ~retire_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer   <= '0;
      present_pointer <= '0;
      retire_pointer  <= '0;
      read_pointer    <= '0;
      history_full    <= 1'b0;
      trim_valid      <= 1'b0;
      trim_write      <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      write_pointer   <= write_next;
      present_pointer <= present_next;
      retire_pointer  <= retire_next;
      read_pointer    <= read_pointer + HISTORY_POINTER'(read_issue);
      history_full    <= retire_accept
                       ? (used_next == HISTORY_POINTER'(HISTORY_ROWS + 1))
                       : (used_next == HISTORY_POINTER'(HISTORY_ROWS));
      read_valid      <= read_issue;
      trim_write      <= restore;

      if (restore) begin
        trim_valid <= 1'b1;
      end else if (present && present_pointer[6:0] == trim_row) begin
        trim_valid <= 1'b0;
      end
    end
  end

  // Branch flag of the oldest outstanding row, as row_branch will hold it
  logic [6:0] retire_row_next;
  logic       oldest_branch_next;

  assign retire_row_next = retire_next[6:0];

  always_comb begin
    if (commit && write_pointer[6:0] == retire_row_next) begin
      oldest_branch_next = has_branch;
    end else if (restore && restore_pointer[6:0] == retire_row_next) begin
      oldest_branch_next = 1'b0;
    end else if (retire_accept) begin
      oldest_branch_next = row_branch[retire_pointer[6:0] + 7'd1];
    end else begin
      oldest_branch_next = row_branch[retire_pointer[6:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_branch <= 1'b0;
    end else begin
      oldest_branch <= oldest_branch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      row_branch[write_pointer[6:0]] <= has_branch;
    end
    if (restore) begin
      row_branch[restore_pointer[6:0]] <= 1'b0;
      trim_row                         <= restore_pointer[6:0];
      trim_slot                        <= restore_slot;
    end
    if (read_issue) begin
      read_row <= read_pointer[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Row write: the trim of a restore, else the presented bundle
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][HISTORY_SLOT_WIDTH-1:0] entry;
  logic [SLOTS-1:0]                         trim_mask;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    assign entry[i][HISTORY_NEW_TAG +: TAG_WIDTH] = slot_new_tag[i];
    assign entry[i][HISTORY_OLD_TAG +: TAG_WIDTH] = slot_old_tag[i];
    assign entry[i][HISTORY_REG +: REG_WIDTH]     = slot_destination[i];
    assign entry[i][HISTORY_CLASS]                = slot_class[i];
    assign entry[i][HISTORY_VALID]                = slot_write[i];
  end

  // Slots after the branch slot
  assign trim_mask = SLOTS'({SLOTS{1'b1}} << (trim_slot + 3'd1));

  assign write_enable  = trim_write | present;
  assign write_address = trim_write ? trim_row : present_pointer[6:0];

  for (genvar m = 0; m < 3; m++) begin : g_macro
    always_comb begin
      write_data[m] = '0;
      write_mask[m] = '0;
      if (trim_write) begin
        write_mask[m][HISTORY_VALID]                      = trim_mask[2*m];
        write_mask[m][HISTORY_SLOT_WIDTH + HISTORY_VALID] = trim_mask[2*m+1];
      end else begin
        write_data[m][2*HISTORY_SLOT_WIDTH-1:0] = {entry[2*m+1], entry[2*m]};
        write_mask[m][2*HISTORY_SLOT_WIDTH-1:0] = '1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retire read and sort by class
  // --------------------------------------------------------------------------
  assign read_enable  = read_issue;
  assign read_address = read_pointer[6:0];

  logic [SLOTS-1:0][HISTORY_SLOT_WIDTH-1:0] returned;
  logic [SLOTS-1:0]                         keep;
  logic [SLOTS-1:0]                         push_int;
  logic [SLOTS-1:0]                         push_vec;

  for (genvar i = 0; i < SLOTS; i++) begin : g_returned
    assign returned[i] = read_data[i/2][(i%2)*HISTORY_SLOT_WIDTH +: HISTORY_SLOT_WIDTH];

    // The trimmed row returns no tag of a slot after the branch
    assign keep[i]     = ~(trim_valid & (read_row == trim_row) & trim_mask[i]);
    assign push_int[i] = read_valid & keep[i] & returned[i][HISTORY_VALID] & ~returned[i][HISTORY_CLASS];
    assign push_vec[i] = read_valid & keep[i] & returned[i][HISTORY_VALID] & returned[i][HISTORY_CLASS];
  end

  // Each pushed tag goes to the position given by the pushes before it
  logic [SLOTS:0][2:0] rank_int;
  logic [SLOTS:0][2:0] rank_vec;

  assign rank_int[0] = '0;
  assign rank_vec[0] = '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_rank
    assign rank_int[i+1] = rank_int[i] + 3'(push_int[i]);
    assign rank_vec[i+1] = rank_vec[i] + 3'(push_vec[i]);
  end

  assign push_count_int = rank_int[SLOTS];
  assign push_count_vec = rank_vec[SLOTS];

  for (genvar p = 0; p < SLOTS; p++) begin : g_push
    logic [SLOTS:0][TAG_WIDTH-1:0] chain_int;
    logic [SLOTS:0][TAG_WIDTH-1:0] chain_vec;

    assign chain_int[0] = '0;
    assign chain_vec[0] = '0;

    for (genvar i = p; i < SLOTS; i++) begin : g_slot
      assign chain_int[i+1] = chain_int[i] | ({TAG_WIDTH{push_int[i] & (rank_int[i] == 3'(p))}} & returned[i][HISTORY_OLD_TAG +: TAG_WIDTH]);
      assign chain_vec[i+1] = chain_vec[i] | ({TAG_WIDTH{push_vec[i] & (rank_vec[i] == 3'(p))}} & returned[i][HISTORY_OLD_TAG +: TAG_WIDTH]);
    end

    for (genvar i = 0; i < p; i++) begin : g_none
      assign chain_int[i+1] = '0;
      assign chain_vec[i+1] = '0;
    end

    assign push_tags_int[p] = chain_int[SLOTS];
    assign push_tags_vec[p] = chain_vec[SLOTS];
  end

endmodule
