// ==========================================================================
// ren_map.sv  Map table with shadow copies
// ==========================================================================

module ren_map
  import ren_pkg::*;
#(
  parameter int SHADOWS     = 4,
  parameter int EXTRA_WIDTH = VEC_EXTRA,
  localparam int COPY_WIDTH = MAP_BITS + EXTRA_WIDTH
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // Rename writes
  input  logic                                   commit,
  input  logic [SLOTS-1:0]                       slot_write,
  input  logic [SLOTS-1:0][LOGICAL_REGS-1:0]     slot_destination,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0]        slot_tag,
  input  logic [SLOTS-1:0]                       slot_in_checkpoint,
  output logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] entries,

  // Shadow copies
  input  logic [SHADOWS-1:0]                     snapshot_write,
  input  logic [EXTRA_WIDTH-1:0]                 snapshot_extra,
  input  logic [SHADOWS-1:0]                     select,
  output logic [COPY_WIDTH-1:0]                  selected,

  // Restore
  input  logic                                   restore,
  input  logic                                   restore_from_store,
  input  logic [COPY_WIDTH-1:0]                  store_record,
  output logic [COPY_WIDTH-1:0]                  restore_record
);

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic [LOGICAL_REGS-1:0][SLOTS-1:0]     hit;
  logic [LOGICAL_REGS-1:0][SLOTS-1:0]     hit_snapshot;
  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] write_tag;
  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] snapshot_tag;
  logic [LOGICAL_REGS-1:0]                written;
  logic [LOGICAL_REGS-1:0]                written_snapshot;

  for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_decode
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign hit[e][i]          = slot_write[i] & slot_destination[i][e];
      assign hit_snapshot[e][i] = hit[e][i] & slot_in_checkpoint[i];
    end
    assign written[e]          = |hit[e];
    assign written_snapshot[e] = |hit_snapshot[e];
  end

  // Youngest slot wins each entry
  logic [LOGICAL_REGS-1:0][SLOTS-1:0] youngest;
  logic [LOGICAL_REGS-1:0][SLOTS-1:0] youngest_snapshot;

  for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_priority
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      if (i < SLOTS - 1) begin : g_masked
        assign youngest[e][i]          = hit[e][i] & ~(|hit[e][SLOTS-1:i+1]);
        assign youngest_snapshot[e][i] = hit_snapshot[e][i] & ~(|hit_snapshot[e][SLOTS-1:i+1]);
      end else begin : g_last
        assign youngest[e][i]          = hit[e][i];
        assign youngest_snapshot[e][i] = hit_snapshot[e][i];
      end
    end
  end

  for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_select
    logic [SLOTS:0][TAG_WIDTH-1:0] write_chain;
    logic [SLOTS:0][TAG_WIDTH-1:0] snapshot_chain;

    assign write_chain[0]    = '0;
    assign snapshot_chain[0] = entries[e] & {TAG_WIDTH{~written_snapshot[e]}};

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign write_chain[i+1]    = write_chain[i] | ({TAG_WIDTH{youngest[e][i]}} & slot_tag[i]);
      assign snapshot_chain[i+1] = snapshot_chain[i] | ({TAG_WIDTH{youngest_snapshot[e][i]}} & slot_tag[i]);
    end

    assign write_tag[e]    = write_chain[SLOTS];
    assign snapshot_tag[e] = snapshot_chain[SLOTS];
  end

  // --------------------------------------------------------------------------
  // Shadow copies and select
  // --------------------------------------------------------------------------
  logic [SHADOWS-1:0][COPY_WIDTH-1:0] shadow;
  logic [SHADOWS-1:0]                 shadow_clk;

  for (genvar s = 0; s < SHADOWS; s++) begin : g_shadow
    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (snapshot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[s])
    );

    logic [COPY_WIDTH-1:0] copy_q;

    always_ff @(posedge shadow_clk[s]) begin
      copy_q <= {snapshot_extra, snapshot_tag};
    end

    assign shadow[s] = copy_q;
  end

  logic [SHADOWS:0][COPY_WIDTH-1:0] select_chain;

  assign select_chain[0] = '0;

  for (genvar s = 0; s < SHADOWS; s++) begin : g_select_chain
    assign select_chain[s+1] = select_chain[s] | ({COPY_WIDTH{select[s]}} & shadow[s]);
  end

  assign selected = select_chain[SHADOWS];

  assign restore_record = restore_from_store ? store_record : selected;

  // --------------------------------------------------------------------------
  // Map entries
  // --------------------------------------------------------------------------
  logic [LOGICAL_REGS-1:0] entry_clk;
  logic [LOGICAL_REGS-1:0] entry_enable;

  for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_entry
    assign entry_enable[e] = reset | restore | (commit & written[e]);

    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [TAG_WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      if (reset) begin
        entry_q <= TAG_WIDTH'(e);
      end else if (restore) begin
        entry_q <= restore_record[e*TAG_WIDTH +: TAG_WIDTH];
      end else begin
        entry_q <= write_tag[e];
      end
    end

    assign entries[e] = entry_q;
  end

endmodule
