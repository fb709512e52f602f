// ==========================================================================
// ren_free_list.sv  Free tag ring with pop window
// ==========================================================================

module ren_free_list
  import ren_pkg::*;
#(
  localparam int ROW_WIDTH = SLOTS * TAG_WIDTH
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  output logic                            init_done,
  output logic                            init_done_next,

  // Rename
  input  logic                            commit,
  input  logic [SLOTS:0]                  need,
  input  logic [SLOTS-1:0][SLOTS-1:0]     offset,
  output logic                            tags_ready,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_tag,

  // Checkpoint and restore
  input  logic [SLOTS:0]                  branch_pops,
  output logic [PART_EXTRA-1:0]           checkpoint,
  input  logic                            restore,
  input  logic [PART_EXTRA-1:0]           restore_state,

  // Retire pushes
  input  logic [2:0]                      push_count,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0] push_tags,
  output logic [TAG_WIDTH-1:0]            free_count,

  // SRAM
  output logic                            read_enable,
  output logic [FREE_ROW_WIDTH-1:0]       read_address,
  input  logic [63:0]                     read_data,
  output logic                            write_enable,
  output logic [FREE_ROW_WIDTH-1:0]       write_address,
  output logic [63:0]                     write_data,
  output logic [63:0]                     write_mask
);

  // Ring positions 0 to 383 are row * 6 + column
  localparam int RESET_TAIL_ROW    = 58;
  localparam int RESET_TAIL_COLUMN = 4;
  localparam int RESET_FREE        = TAGS - LOGICAL_REGS;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [FREE_ROW_WIDTH-1:0]            head_row;
  logic [SLOTS-1:0]                     head_column;
  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0] window;
  logic [1:0][SLOTS-1:0]                window_valid;
  logic [FREE_ROW_WIDTH-1:0]            sram_row;
  logic                                 sram_valid;
  logic                                 last_write_enable;
  logic [FREE_ROW_WIDTH-1:0]            last_write_row;
  logic [SLOTS-1:0]                     last_write_mask;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      last_write_data;
  logic [FREE_ROW_WIDTH-1:0]            tail_row;
  logic [2:0]                           tail_column;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      tail_buffer;
  logic                                 tail_dirty;
  logic [2:0]                           stage_count;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      stage_tags;
  logic                                 init_active;
  logic [FREE_ROW_WIDTH-1:0]            init_row;
  logic [SLOTS:1]                       available;

  // --------------------------------------------------------------------------
  // Pops
  // --------------------------------------------------------------------------
  logic [SLOTS:0]                    pop;
  logic [2:0]                        pop_count;
  logic [SLOTS-1:0]                  pop_column;
  logic                              pop_cross;
  logic [2*SLOTS-1:0][TAG_WIDTH-1:0] window_flat;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]   view;

  assign pop = commit ? need : (SLOTS+1)'(1);

  always_comb begin
    pop_count = '0;
    for (int b = 0; b <= SLOTS; b++) begin
      pop_count = pop_count | ({3{pop[b]}} & 3'(b));
    end
  end

  always_comb begin
    pop_column = '0;
    pop_cross  = 1'b0;
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = 0; b <= SLOTS; b++) begin
        if (a + b < SLOTS) begin
          pop_column[a+b] = pop_column[a+b] | (head_column[a] & pop[b]);
        end else begin
          pop_column[a+b-SLOTS] = pop_column[a+b-SLOTS] | (head_column[a] & pop[b]);
          pop_cross             = pop_cross | (head_column[a] & pop[b]);
        end
      end
    end
  end

  assign window_flat = {window[1], window[0]};

  // Head-aligned view, then each slot's offset in its class
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      view[j] = '0;
      for (int a = 0; a < SLOTS; a++) begin
        view[j] = view[j] | ({TAG_WIDTH{head_column[a]}} & window_flat[a+j]);
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_tag
    logic [SLOTS:0][TAG_WIDTH-1:0] chain;

    assign chain[0] = '0;

    for (genvar j = 0; j < SLOTS; j++) begin : g_offset
      assign chain[j+1] = chain[j] | ({TAG_WIDTH{offset[i][j]}} & view[j]);
    end

    assign slot_tag[i] = chain[SLOTS];
  end

  assign tags_ready = need[0] | (|(need[SLOTS:1] & available));

  // --------------------------------------------------------------------------
  // Pushes into the tail row
  // --------------------------------------------------------------------------
  logic [3:0]                      push_end;
  logic                            push_cross;
  logic                            push_write;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] merged;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] overflow;
  logic [2:0]                      written_before;
  logic [2:0]                      written_after;
  logic [2:0]                      written_count;
  logic [SLOTS-1:0]                push_mask;

  assign push_end   = 4'(tail_column) + 4'(stage_count);
  assign push_cross = push_end >= 4'(SLOTS);
  assign push_write = (stage_count != '0) | tail_dirty;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      merged[c]   = tail_buffer[c];
      overflow[c] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        if (tail_column == 3'(t) && c >= t) begin
          merged[c] = stage_tags[c-t];
        end
        if (tail_column == 3'(t) && c < t) begin
          overflow[c] = stage_tags[c+SLOTS-t];
        end
      end
    end
  end

  assign written_before = tail_dirty ? 3'd0 : tail_column;
  assign written_after  = push_cross ? 3'(SLOTS) : push_end[2:0];
  assign written_count  = written_after - written_before;

  for (genvar c = 0; c < SLOTS; c++) begin : g_push_mask
    assign push_mask[c] = 3'(c) < written_after;
  end

  // --------------------------------------------------------------------------
  // SRAM write: initialization, then pushes
  // --------------------------------------------------------------------------
  logic [FREE_ROW_WIDTH-1:0]       write_row;
  logic [SLOTS-1:0]                write_columns;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] write_tags;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] init_tags;

  // Position p holds tag p + 32 up to position 351
  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      if (10'(init_row) * 10'(SLOTS) + 10'(c) < 10'(RESET_FREE)) begin
        init_tags[c] = TAG_WIDTH'(10'(init_row) * 10'(SLOTS) + 10'(c) + 10'(LOGICAL_REGS));
      end else begin
        init_tags[c] = '0;
      end
    end
  end

  assign write_enable  = ~reset & (init_active | push_write);
  assign write_row     = init_active ? init_row : tail_row;
  assign write_columns = init_active ? '1 : push_mask;
  assign write_tags    = init_active ? init_tags : merged;

  assign write_address = write_row;
  assign write_data    = {{(64-ROW_WIDTH){1'b0}}, write_tags};

  for (genvar c = 0; c < SLOTS; c++) begin : g_write_mask
    assign write_mask[c*TAG_WIDTH +: TAG_WIDTH] = {TAG_WIDTH{write_columns[c]}};
  end
  assign write_mask[63:ROW_WIDTH] = '0;

  // --------------------------------------------------------------------------
  // Restore placement of the head tags
  // --------------------------------------------------------------------------
  logic [2:0]                           restore_column;
  logic [FREE_ROW_WIDTH-1:0]            restore_row;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      restore_tags;
  logic [2:0]                           restore_count;
  logic [SLOTS-1:0]                     restore_column_hot;
  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0] placed;
  logic [1:0][SLOTS-1:0]                placed_valid;

  assign restore_column = restore_state[PART_HEAD_COLUMN-MAP_BITS +: 3];
  assign restore_row    = restore_state[PART_HEAD_ROW-MAP_BITS +: FREE_ROW_WIDTH];
  assign restore_tags   = restore_state[PART_TAGS-MAP_BITS +: ROW_WIDTH];
  assign restore_count  = restore_state[PART_COUNT-MAP_BITS +: 3];

  for (genvar c = 0; c < SLOTS; c++) begin : g_restore_column
    assign restore_column_hot[c] = restore_column == 3'(c);
  end

  always_comb begin
    placed       = '0;
    placed_valid = '0;
    for (int c = 0; c < SLOTS; c++) begin
      for (int r = 0; r < SLOTS; r++) begin
        if (restore_column_hot[r] && c >= r) begin
          placed[0][c]       = restore_tags[c-r];
          placed_valid[0][c] = 3'(c - r) < restore_count;
        end
        if (restore_column_hot[r] && c < r) begin
          placed[1][c]       = restore_tags[c+SLOTS-r];
          placed_valid[1][c] = 3'(c + SLOTS - r) < restore_count;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window next state
  // --------------------------------------------------------------------------
  logic [FREE_ROW_WIDTH-1:0]            head_row_next;
  logic [SLOTS-1:0]                     head_column_next;
  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0] base;
  logic [1:0][SLOTS-1:0]                base_valid;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      sram_tags;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]      sram_current;
  logic [1:0]                           absorb;
  logic [1:0]                           merge;
  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0] window_next;
  logic [1:0][SLOTS-1:0]                window_valid_next;
  logic [1:0]                           window_enable;
  logic [1:0]                           row_full;

  assign head_row_next    = restore ? restore_row : head_row + FREE_ROW_WIDTH'(pop_cross);
  assign head_column_next = restore ? restore_column_hot : pop_column;

  always_comb begin
    if (restore) begin
      base       = placed;
      base_valid = placed_valid;
    end else if (pop_cross) begin
      base          = {window[1], window[1]};
      base_valid[0] = window_valid[1];
      base_valid[1] = '0;
    end else begin
      base       = window;
      base_valid = window_valid;
    end
  end

  // A read of the row written in the same cycle returns the old data, so the
  // last write is merged into the read data before it joins the window.
  assign sram_tags = read_data[ROW_WIDTH-1:0];

  for (genvar c = 0; c < SLOTS; c++) begin : g_sram_current
    assign sram_current[c] = (last_write_enable & (last_write_row == sram_row) & last_write_mask[c])
                           ? last_write_data[c]
                           : sram_tags[c];
  end

  for (genvar r = 0; r < 2; r++) begin : g_window_row
    assign absorb[r] = sram_valid & (sram_row == head_row_next + FREE_ROW_WIDTH'(r));
    assign merge[r]  = write_enable & (write_row == head_row_next + FREE_ROW_WIDTH'(r));

    for (genvar c = 0; c < SLOTS; c++) begin : g_column
      assign window_next[r][c] = (merge[r] & write_columns[c]) ? write_tags[c]
                               : absorb[r]                   ? sram_current[c]
                               :                               base[r][c];
      assign window_valid_next[r][c] = (merge[r] & write_columns[c]) | absorb[r] | base_valid[r][c];
    end

    assign window_enable[r] = restore | pop_cross | absorb[r] | merge[r];
  end

  // Columns behind the head are never popped, so they need no fetch
  logic [SLOTS-1:0] behind_head;

  for (genvar c = 0; c < SLOTS; c++) begin : g_behind_head
    if (c < SLOTS - 1) begin : g_lower
      assign behind_head[c] = |head_column_next[SLOTS-1:c+1];
    end else begin : g_last
      assign behind_head[c] = 1'b0;
    end
  end

  assign row_full[0] = &(window_valid_next[0] | behind_head);
  assign row_full[1] = &window_valid_next[1];

  // Fetch the first row of the next window that is not complete
  assign read_enable = ~reset;

  always_comb begin
    if (!row_full[0]) begin
      read_address = head_row_next;
    end else if (!row_full[1]) begin
      read_address = head_row_next + FREE_ROW_WIDTH'(1);
    end else begin
      read_address = head_row_next + FREE_ROW_WIDTH'(2);
    end
  end

  // --------------------------------------------------------------------------
  // Free count
  // --------------------------------------------------------------------------
  logic [9:0]           written_end;
  logic [9:0]           restore_position;
  logic [9:0]           restore_free;
  logic [TAG_WIDTH-1:0] free_next;

  always_comb begin
    written_end = 10'(tail_row) * 10'(SLOTS) + 10'(written_after);
    if (written_end >= 10'(TAGS)) begin
      written_end = written_end - 10'(TAGS);
    end
  end

  assign restore_position = 10'(restore_row) * 10'(SLOTS) + 10'(restore_column);

  always_comb begin
    restore_free = written_end - restore_position;
    if (written_end < restore_position) begin
      restore_free = restore_free + 10'(TAGS);
    end
  end

  assign free_next = restore
                   ? restore_free[TAG_WIDTH-1:0]
                   : free_count + TAG_WIDTH'(written_count) - TAG_WIDTH'(pop_count);

  // --------------------------------------------------------------------------
  // Tags a pop can see next cycle
  // --------------------------------------------------------------------------
  logic [2*SLOTS-1:0] valid_flat;
  logic [SLOTS-1:0]   valid_view;
  logic [SLOTS:1]     available_next;

  assign valid_flat = {window_valid_next[1], window_valid_next[0]};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      valid_view[j] = 1'b0;
      for (int a = 0; a < SLOTS; a++) begin
        valid_view[j] = valid_view[j] | (head_column_next[a] & valid_flat[a+j]);
      end
    end
  end

  for (genvar k = 1; k <= SLOTS; k++) begin : g_available
    assign available_next[k] = (&valid_view[k-1:0]) & (free_next >= TAG_WIDTH'(k));
  end

  // --------------------------------------------------------------------------
  // Checkpoint head and head tags
  // --------------------------------------------------------------------------
  logic [3*SLOTS-1:0][TAG_WIDTH-1:0] reach;
  logic [3*SLOTS-1:0]                reach_valid;
  logic [2*SLOTS-1:0]                start;
  logic [2:0]                        branch_count;
  logic [TAG_WIDTH-1:0]              free_after;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]   checkpoint_tags;
  logic [SLOTS-1:0]                  checkpoint_valid;
  logic [SLOTS-1:0]                  checkpoint_run;
  logic [2:0]                        checkpoint_count;
  logic [SLOTS-1:0]                  checkpoint_column_hot;
  logic [2:0]                        checkpoint_column;
  logic [FREE_ROW_WIDTH-1:0]         checkpoint_row;

  // The read data also fills the window row that it belongs to
  logic [2:0]                           sram_reach;
  logic [1:0][SLOTS-1:0][TAG_WIDTH-1:0] reach_window;

  for (genvar r = 0; r < 3; r++) begin : g_sram_reach
    assign sram_reach[r] = sram_valid & (sram_row == head_row + FREE_ROW_WIDTH'(r));
  end

  for (genvar r = 0; r < 2; r++) begin : g_reach_window
    for (genvar c = 0; c < SLOTS; c++) begin : g_column
      assign reach_window[r][c] = window_valid[r][c] ? window[r][c] : sram_current[c];
    end
  end

  assign reach       = {sram_current, reach_window[1], reach_window[0]};
  assign reach_valid = {
    {SLOTS{sram_reach[2]}},
    window_valid[1] | {SLOTS{sram_reach[1]}},
    window_valid[0] | {SLOTS{sram_reach[0]}}
  };

  always_comb begin
    start        = '0;
    branch_count = '0;
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = 0; b <= SLOTS; b++) begin
        start[a+b] = start[a+b] | (head_column[a] & branch_pops[b]);
      end
    end
    for (int b = 0; b <= SLOTS; b++) begin
      branch_count = branch_count | ({3{branch_pops[b]}} & 3'(b));
    end
  end

  assign free_after = free_count - TAG_WIDTH'(branch_count);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      checkpoint_tags[j]  = '0;
      checkpoint_valid[j] = 1'b0;
      for (int x = 0; x < 2 * SLOTS; x++) begin
        checkpoint_tags[j]  = checkpoint_tags[j] | ({TAG_WIDTH{start[x]}} & reach[x+j]);
        checkpoint_valid[j] = checkpoint_valid[j] | (start[x] & reach_valid[x+j]);
      end
    end
  end

  // Only tags that are free now are kept, counted from the new head
  always_comb begin
    checkpoint_count = '0;
    for (int j = 0; j < SLOTS; j++) begin
      checkpoint_run[j] = checkpoint_valid[j] & (free_after > TAG_WIDTH'(j));
      if (j > 0) begin
        checkpoint_run[j] = checkpoint_run[j] & checkpoint_run[j-1];
      end
      checkpoint_count = checkpoint_count + 3'(checkpoint_run[j]);
    end
  end

  always_comb begin
    checkpoint_column_hot = '0;
    for (int x = 0; x < 2 * SLOTS; x++) begin
      checkpoint_column_hot[x % SLOTS] = checkpoint_column_hot[x % SLOTS] | start[x];
    end
    checkpoint_column = '0;
    for (int c = 0; c < SLOTS; c++) begin
      checkpoint_column = checkpoint_column | ({3{checkpoint_column_hot[c]}} & 3'(c));
    end
  end

  assign checkpoint_row = head_row + FREE_ROW_WIDTH'(|start[2*SLOTS-1:SLOTS]);
  assign checkpoint     = {checkpoint_count, checkpoint_tags, checkpoint_row, checkpoint_column};

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  assign init_done_next = ~reset & (init_done | (~init_active & available[SLOTS]));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row          <= '0;
      head_column       <= SLOTS'(1);
      window_valid      <= '0;
      sram_valid        <= 1'b0;
      sram_row          <= '0;
      last_write_enable <= 1'b0;
      tail_row          <= FREE_ROW_WIDTH'(RESET_TAIL_ROW);
      tail_column       <= 3'(RESET_TAIL_COLUMN);
      tail_dirty        <= 1'b0;
      stage_count       <= '0;
      free_count        <= TAG_WIDTH'(RESET_FREE);
      init_active       <= 1'b1;
      init_row          <= '0;
      init_done         <= 1'b0;
      available         <= '0;
    end else begin
      head_row          <= head_row_next;
      head_column       <= head_column_next;
      window_valid      <= window_valid_next;
      sram_valid        <= read_enable;
      sram_row          <= read_address;
      last_write_enable <= write_enable;
      stage_count       <= push_count;
      free_count        <= free_next;
      available         <= available_next;

      if (!init_active) begin
        tail_row    <= tail_row + FREE_ROW_WIDTH'(push_cross);
        tail_column <= push_cross ? 3'(push_end - 4'(SLOTS)) : push_end[2:0];
        tail_dirty  <= push_cross & (push_end > 4'(SLOTS));
      end

      if (init_active) begin
        init_row <= init_row + FREE_ROW_WIDTH'(1);
      end
      if (init_row == FREE_ROW_WIDTH'(FREE_ROWS - 1)) begin
        init_active <= 1'b0;
      end
      init_done <= init_done_next;
    end
  end

  // --------------------------------------------------------------------------
  // Gated data registers
  // --------------------------------------------------------------------------
  logic [1:0] window_clk;
  logic       last_write_clk;
  logic       tail_clk;
  logic       stage_clk;
  logic       tail_enable;
  logic       stage_enable;

  for (genvar r = 0; r < 2; r++) begin : g_window
    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (window_clk[r])
    );

    logic [ROW_WIDTH-1:0] row_q;

    always_ff @(posedge window_clk[r]) begin
      row_q <= window_next[r];
    end

    assign window[r] = row_q;
  end

  ren_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write_row  <= write_row;
    last_write_mask <= write_columns;
    last_write_data <= write_tags;
  end

  // The reset row of the tail buffer holds tags 380 to 383
  assign tail_enable = reset | (stage_count != '0);

  ren_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (reset) begin
      for (int c = 0; c < SLOTS; c++) begin
        tail_buffer[c] <= (c < RESET_TAIL_COLUMN)
                        ? TAG_WIDTH'(RESET_TAIL_ROW * SLOTS + c + LOGICAL_REGS)
                        : '0;
      end
    end else begin
      tail_buffer <= push_cross ? overflow : merged;
    end
  end

  assign stage_enable = push_count != '0;

  ren_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tags <= push_tags;
  end

endmodule
