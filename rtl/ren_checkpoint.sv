// ==========================================================================
// ren_checkpoint.sv  Checkpoint allocation, liveness and restore control
// ==========================================================================

module ren_checkpoint
  import ren_pkg::*;
#(
  parameter int SHADOWS = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        active,

  // Rename
  input  logic                        commit,
  input  logic                        has_branch,
  output logic                        checkpoint_ready,
  output logic [CHECKPOINT_WIDTH-1:0] next_checkpoint,
  output logic [SHADOWS-1:0]          snapshot_write,

  // Redirect and resolve ports
  input  logic                        rdr_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] rdr_ckpt,
  input  logic                        brs_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] brs_ckpt,

  // Retire, one cycle after its port
  input  logic                        retire_seen,
  input  logic                        retire_accept,
  input  logic                        retire_branch,

  // Restore
  output logic                        redirect_accepted,
  output logic                        restore_busy,
  output logic                        restore_active,
  output logic                        restore_active_next,
  output logic                        restore,
  output logic                        restore_free,
  output logic                        restore_from_store,
  output logic                        retire_wait,
  output logic                        restore_outstanding,
  output logic                        restore_outstanding_next,
  output logic [SHADOWS-1:0]          select,

  // Checkpoint store
  output logic                        store_enable,
  output logic                        store_write_enable,
  output logic [CHECKPOINT_WIDTH-1:0] store_address,

  // Status and events
  output logic [6:0]                  live_count,
  output logic                        error_rdr_not_live,
  output logic                        error_brs_not_live,
  output logic                        event_redirect,
  output logic                        event_store_restore
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Port events are registered, so live, next_allocation, branches,
  // retire_checkpoint and the shadow numbers lag by one cycle. They hold the
  // state at the start of the previous cycle, and the events and the
  // allocation of the previous cycle are applied in this one.
  // rename_allocation and shadow_pointer follow the renames as they happen.
  logic [CHECKPOINTS-1:0]                   live;
  logic [CHECKPOINT_WIDTH-1:0]              next_allocation;
  logic [CHECKPOINT_WIDTH-1:0]              rename_allocation;
  logic                                     rename_live;
  logic [CHECKPOINT_WIDTH-1:0]              retire_checkpoint;
  logic [7:0]                               branches;
  logic [SHADOWS-1:0][CHECKPOINT_WIDTH-1:0] shadow_checkpoint;
  logic [SHADOWS-1:0]                       shadow_valid;
  logic [SHADOWS-1:0]                       shadow_pointer;
  logic                                     allocated;
  logic                                     target_retired;
  logic                                     restore_pending;
  logic                                     store_read;
  logic                                     store_pending;

  // Event registers
  logic [CHECKPOINT_WIDTH-1:0] redirect_checkpoint;
  logic                        resolve_seen;
  logic [CHECKPOINT_WIDTH-1:0] resolve_checkpoint;

  assign next_checkpoint = rename_allocation;

  // --------------------------------------------------------------------------
  // Events of the previous cycle
  // --------------------------------------------------------------------------
  logic               resolve_now;
  logic               allocate_now;
  logic               allocate_killed;
  logic [SHADOWS-1:0] killed_slot;
  logic [SHADOWS-1:0] hit;
  logic               any_hit;

  assign resolve_now     = resolve_seen & live[resolve_checkpoint];
  assign allocate_now    = allocated & ~redirect_accepted;
  assign allocate_killed = allocated & redirect_accepted;

  // A branch renamed in the port cycle of the redirect has already written
  // the slot in select. That slot no longer holds its old number, so it is
  // kept out of the hit, and the old number is restored from the store.
  assign killed_slot = {SHADOWS{allocate_killed}} & select;

  for (genvar s = 0; s < SHADOWS; s++) begin : g_hit
    assign hit[s] = shadow_valid[s] & ~killed_slot[s] & (shadow_checkpoint[s] == redirect_checkpoint);
  end

  assign any_hit             = |hit;
  assign event_redirect      = redirect_accepted;
  assign event_store_restore = redirect_accepted & ~any_hit;

  // --------------------------------------------------------------------------
  // Retired branches
  // --------------------------------------------------------------------------
  // Outstanding branch bundles hold consecutive numbers from
  // retire_checkpoint, and branches counts them. When more than 64 are
  // outstanding, the oldest bundle's number has been taken again and its
  // retire frees nothing.
  logic [CHECKPOINT_WIDTH-1:0] redirect_distance;
  logic [6:0]                  redirect_span;
  logic                        retire_target;
  logic                        retire_counted;
  logic                        retire_free;

  assign redirect_distance = next_allocation - redirect_checkpoint;
  assign redirect_span     = (redirect_distance == '0) ? 7'd64 : {1'b0, redirect_distance};
  assign retire_target     = redirect_accepted & (branches == 8'(redirect_span));
  assign retire_counted    = retire_accept & retire_branch & (branches != '0) & ~retire_target;
  assign retire_free       = retire_counted & live[retire_checkpoint] & (branches <= 8'd64);

  // --------------------------------------------------------------------------
  // Liveness
  // --------------------------------------------------------------------------
  logic [CHECKPOINTS-1:0] from_target;
  logic [CHECKPOINTS-1:0] before_next;
  logic [CHECKPOINTS-1:0] redirect_range;
  logic [CHECKPOINTS-1:0] live_next;

  assign from_target = {CHECKPOINTS{1'b1}} << redirect_checkpoint;
  assign before_next = ~({CHECKPOINTS{1'b1}} << next_allocation);

  assign redirect_range = (redirect_checkpoint < next_allocation)
                        ? (from_target & before_next)
                        : (from_target | before_next);

  always_comb begin
    live_next = live;
    if (redirect_accepted) begin
      live_next = live_next & ~redirect_range;
    end
    if (resolve_now) begin
      live_next[resolve_checkpoint] = 1'b0;
    end
    if (retire_free) begin
      live_next[retire_checkpoint] = 1'b0;
    end
    if (allocate_now) begin
      live_next[next_allocation] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Port tests against the liveness of the port cycle
  // --------------------------------------------------------------------------
  // live_next is the liveness at the start of the port cycle, so it already
  // holds the frees of the events registered in the cycle before. Only these
  // lookups run from the ports. The error flags go straight to the ERROR
  // register, because its clear removes the events of the core cycle in
  // which a write of one completes.
  logic redirect_take;

  assign redirect_take      = active & rdr_valid & live_next[rdr_ckpt];
  assign error_rdr_not_live = active & rdr_valid & ~live_next[rdr_ckpt];
  assign error_brs_not_live = active & brs_valid & ~live_next[brs_ckpt];

  // The shadow copy is written on every branch rename, killed or not. The
  // liveness test arrives too late for the clock-gate enables, so a killed
  // copy is invalidated in the next cycle instead.
  assign snapshot_write = (commit & has_branch) ? shadow_pointer : '0;

  // --------------------------------------------------------------------------
  // Next number free for the rename of this cycle
  // --------------------------------------------------------------------------
  // rename_live is the next number's liveness before the registered events.
  // A resolve of that number, or the retire of the branch bundle that holds
  // it, frees it in this cycle. That retire is possible only when all 64
  // numbers are outstanding, counting the allocation of the last cycle.
  logic [CHECKPOINT_WIDTH-1:0] rename_following;
  logic                        rename_live_next;
  logic                        resolve_frees_next;
  logic                        retire_frees_next;
  logic                        ring_full;

  assign rename_following   = rename_allocation + CHECKPOINT_WIDTH'(1);
  assign ring_full          = allocated ? (branches == 8'd63) : (branches == 8'd64);
  assign resolve_frees_next = resolve_seen & (resolve_checkpoint == rename_allocation);
  assign retire_frees_next  = retire_seen & retire_branch & ring_full;
  assign checkpoint_ready   = ~rename_live | resolve_frees_next | retire_frees_next;

  always_comb begin
    if (redirect_accepted) begin
      rename_live_next = 1'b0;
    end else if (commit && has_branch) begin
      rename_live_next = live_next[rename_following];
    end else begin
      rename_live_next = live_next[rename_allocation];
    end
  end

  // --------------------------------------------------------------------------
  // Restore sequence
  // --------------------------------------------------------------------------
  // Cycle 0 registers the redirect, finds the shadow copy and reads the
  // store. Cycle 1 loads a shadow copy, or loads the free lists from the
  // store output and reads the store again for cycle 2, which loads the maps
  // and the history position. The free lists go first so that a bundle that
  // needs two free-list rows still renames by cycle 4. A later redirect
  // replaces a restore still pending.
  logic restore_next;
  logic target_retired_next;

  assign restore_busy        = redirect_accepted | restore_pending | store_pending;
  assign restore_active      = restore_pending | store_pending;
  assign restore_active_next = redirect_accepted | store_read;
  assign retire_wait         = store_read;
  assign restore_next        = redirect_accepted ? any_hit : store_read;

  always_comb begin
    if (redirect_accepted) begin
      target_retired_next = retire_accept & retire_branch & retire_target;
    end else begin
      target_retired_next = target_retired | (retire_accept & retire_branch & (branches == '0));
    end
  end

  assign restore_outstanding      = ~target_retired;
  assign restore_outstanding_next = ~target_retired_next;

  // --------------------------------------------------------------------------
  // Store port
  // --------------------------------------------------------------------------
  // The store is read at redirect_checkpoint in cycle 0, and at
  // next_allocation, which then names the same checkpoint, in cycle 1. A
  // write takes next_allocation, the number allocated in the cycle before,
  // and the write of a branch that the redirect kills is dropped.
  assign store_write_enable = allocated & ~redirect_accepted & ~store_read;
  assign store_enable       = redirect_accepted | store_read | store_write_enable;
  assign store_address      = redirect_accepted ? redirect_checkpoint : next_allocation;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      live               <= '0;
      next_allocation    <= '0;
      rename_allocation  <= '0;
      rename_live        <= 1'b0;
      retire_checkpoint  <= '0;
      branches           <= '0;
      shadow_valid       <= '0;
      shadow_pointer     <= SHADOWS'(1);
      allocated          <= 1'b0;
      redirect_accepted  <= 1'b0;
      resolve_seen       <= 1'b0;
      restore_pending    <= 1'b0;
      store_read         <= 1'b0;
      store_pending      <= 1'b0;
      restore            <= 1'b0;
      restore_from_store <= 1'b0;
      target_retired     <= 1'b0;
    end else begin
      live               <= live_next;
      rename_live        <= rename_live_next;
      allocated          <= commit & has_branch;
      redirect_accepted  <= redirect_take;
      resolve_seen       <= active & brs_valid;
      restore_pending    <= redirect_accepted;
      store_read         <= redirect_accepted & ~any_hit;
      store_pending      <= store_read;
      restore            <= restore_next;
      restore_from_store <= redirect_accepted ? ~any_hit : store_read;
      target_retired     <= target_retired_next;
      retire_checkpoint  <= retire_checkpoint + CHECKPOINT_WIDTH'(retire_counted);

      if (redirect_accepted) begin
        next_allocation   <= redirect_checkpoint;
        rename_allocation <= redirect_checkpoint;
        branches          <= branches - 8'(redirect_span) - 8'(retire_counted);
      end else begin
        next_allocation   <= next_allocation + CHECKPOINT_WIDTH'(allocate_now);
        rename_allocation <= rename_allocation + CHECKPOINT_WIDTH'(commit & has_branch);
        branches          <= branches + 8'(allocate_now) - 8'(retire_counted);
      end

      // Shadow slots are taken in turn, a killed branch included
      if (commit && has_branch) begin
        shadow_pointer <= {shadow_pointer[SHADOWS-2:0], shadow_pointer[SHADOWS-1]};
      end

      // An older copy of the number is dropped
      if (allocate_now) begin
        for (int s = 0; s < SHADOWS; s++) begin
          if (select[s]) begin
            shadow_valid[s] <= 1'b1;
          end else if (shadow_checkpoint[s] == next_allocation) begin
            shadow_valid[s] <= 1'b0;
          end
        end
      end

      // Killed copy invalidated
      if (allocate_killed) begin
        shadow_valid <= shadow_valid & ~select;
      end
    end
  end

  // The free lists restore in cycle 1 in both cases. Their flag has no
  // reset, which keeps it apart from restore_pending in synthesis, so that
  // the free-list read address has a restore flag of its own.
  always_ff @(posedge clk) begin
    restore_free <= redirect_accepted;
  end

  // Datapath registers behind valid bits
  always_ff @(posedge clk) begin
    redirect_checkpoint <= rdr_ckpt;
    resolve_checkpoint  <= brs_ckpt;
    select              <= redirect_accepted ? hit : shadow_pointer;
    if (allocate_now) begin
      for (int s = 0; s < SHADOWS; s++) begin
        if (select[s]) begin
          shadow_checkpoint[s] <= next_allocation;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Live count
  // --------------------------------------------------------------------------
  always_comb begin
    live_count = '0;
    for (int c = 0; c < CHECKPOINTS; c++) begin
      live_count = live_count + 7'(live[c]);
    end
  end

endmodule
