// ==========================================================================
// larkspur_ren.sv  Register rename and checkpoint unit, top level
// ==========================================================================

module larkspur_ren
  import ren_pkg::*;
#(
  parameter int SHADOWS = 4
) (
  input  logic                            core_clk,
  input  logic                            core_rst,
  input  logic                            ctl_clk,
  input  logic                            ctl_rst,

  // Decode
  input  logic                            dec_valid,
  output logic                            dec_ready,
  input  logic [SLOTS*DEC_SLOT_WIDTH-1:0] dec_bundle,

  // Dispatch
  output logic                            dsp_valid,
  input  logic                            dsp_ready,
  output logic [DSP_WIDTH-1:0]            dsp_bundle,

  // Retire, redirect and resolve
  input  logic                            ret_valid,
  input  logic                            rdr_valid,
  input  logic [CHECKPOINT_WIDTH-1:0]     rdr_ckpt,
  input  logic                            brs_valid,
  input  logic [CHECKPOINT_WIDTH-1:0]     brs_ckpt,

  // AXI4-Lite
  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  input  logic [11:0]                     axi_awaddr,
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  input  logic [31:0]                     axi_wdata,
  input  logic [3:0]                      axi_wstrb,
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  output logic [1:0]                      axi_bresp,
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  input  logic [11:0]                     axi_araddr,
  output logic                            axi_rvalid,
  input  logic                            axi_rready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,

  // Scan
  input  logic                            scan_en,
  input  logic [15:0]                     scan_in,
  output logic [15:0]                     scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers: resets, dispatch ready and rename enable
  // --------------------------------------------------------------------------
  logic core_reset;
  logic ctl_reset;
  logic dsp_ready_seen;

  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_reset <= ctl_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dsp_ready_seen <= 1'b0;
    end else begin
      dsp_ready_seen <= dsp_ready;
    end
  end

  // The rename enable has a register of its own, loaded from the reset port,
  // to keep the fanout of the registered reset out of dec_ready and commit
  logic active;
  logic init_done_next_int;
  logic init_done_next_vec;

  always_ff @(posedge core_clk) begin
    active <= ~core_rst & init_done_next_int & init_done_next_vec;
  end

  // --------------------------------------------------------------------------
  // Ingress decode, ahead of the ingress register
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][DEC_SLOT_WIDTH-1:0] dec_slot;
  logic [SLOTS-1:0]                     dec_write;
  logic [SLOTS-1:0]                     dec_class;
  logic [SLOTS-1:0]                     dec_branch_flag;
  logic [SLOTS-1:0]                     dec_branch;
  logic [SLOTS-1:0]                     dec_in_checkpoint;
  logic [SLOTS-1:0][LOGICAL_REGS-1:0]   dec_destination_hot;
  logic [SLOTS-1:0][SLOTS-1:0]          dec_offset;
  logic [SLOTS:0]                       dec_need_int;
  logic [SLOTS:0]                       dec_need_vec;
  logic [SLOTS:0]                       dec_branch_pops_int;
  logic [SLOTS:0]                       dec_branch_pops_vec;
  logic [2:0]                           dec_branch_slot;
  logic [SLOTS-1:0][DEC_SLOT_WIDTH-1:0] dec_kept;

  assign dec_slot = dec_bundle;

  for (genvar i = 0; i < SLOTS; i++) begin : g_dec_slot
    assign dec_write[i]       = dec_slot[i][DEC_SLOT_VALID] & dec_slot[i][DEC_DST_VALID];
    assign dec_class[i]       = dec_slot[i][DEC_CLASS];
    assign dec_branch_flag[i] = dec_slot[i][DEC_SLOT_VALID] & dec_slot[i][DEC_BRANCH];

    // The lowest valid slot with its branch bit set is the branch
    if (i == 0) begin : g_first
      assign dec_branch[i] = dec_branch_flag[i];
    end else begin : g_later
      assign dec_branch[i] = dec_branch_flag[i] & ~(|dec_branch_flag[i-1:0]);
    end
    assign dec_in_checkpoint[i] = |dec_branch[SLOTS-1:i];

    for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_dest
      assign dec_destination_hot[i][e] = dec_write[i] & (dec_slot[i][DEC_DST +: REG_WIDTH] == REG_WIDTH'(e));
    end

    assign dec_kept[i] = {
      dec_slot[i][DEC_SLOT_WIDTH-1:DEC_BRANCH+1],
      dec_branch[i],
      dec_slot[i][DEC_BRANCH-1:0]
    };
  end

  // Pop offsets within each class, and pops per class
  logic [SLOTS-1:0] dec_write_int;
  logic [SLOTS-1:0] dec_write_vec;
  logic [SLOTS-1:0] dec_branch_int;
  logic [SLOTS-1:0] dec_branch_vec;

  assign dec_write_int  = dec_write & ~dec_class;
  assign dec_write_vec  = dec_write & dec_class;
  assign dec_branch_int = dec_write_int & dec_in_checkpoint;
  assign dec_branch_vec = dec_write_vec & dec_in_checkpoint;

  logic [SLOTS:0][2:0] count_int;
  logic [SLOTS:0][2:0] count_vec;
  logic [SLOTS:0][2:0] branch_int;
  logic [SLOTS:0][2:0] branch_vec;

  assign count_int[0]  = '0;
  assign count_vec[0]  = '0;
  assign branch_int[0] = '0;
  assign branch_vec[0] = '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_dec_count
    assign count_int[i+1]  = count_int[i] + 3'(dec_write_int[i]);
    assign count_vec[i+1]  = count_vec[i] + 3'(dec_write_vec[i]);
    assign branch_int[i+1] = branch_int[i] + 3'(dec_branch_int[i]);
    assign branch_vec[i+1] = branch_vec[i] + 3'(dec_branch_vec[i]);

    for (genvar k = 0; k < SLOTS; k++) begin : g_offset
      assign dec_offset[i][k] = dec_class[i] ? (count_vec[i] == 3'(k)) : (count_int[i] == 3'(k));
    end
  end

  for (genvar k = 0; k <= SLOTS; k++) begin : g_dec_need
    assign dec_need_int[k]        = count_int[SLOTS] == 3'(k);
    assign dec_need_vec[k]        = count_vec[SLOTS] == 3'(k);
    assign dec_branch_pops_int[k] = branch_int[SLOTS] == 3'(k);
    assign dec_branch_pops_vec[k] = branch_vec[SLOTS] == 3'(k);
  end

  always_comb begin
    dec_branch_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      dec_branch_slot = dec_branch_slot | ({3{dec_branch[i]}} & 3'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------
  logic                                 ingress_valid;
  logic                                 ingress_load;
  logic [SLOTS-1:0]                     ingress_clk;
  logic [SLOTS-1:0][DEC_SLOT_WIDTH-1:0] ingress_slot;
  logic [SLOTS-1:0][LOGICAL_REGS-1:0]   ingress_destination_hot;
  logic [SLOTS-1:0][SLOTS-1:0]          ingress_offset;
  logic [SLOTS-1:0]                     ingress_in_checkpoint;
  logic [SLOTS:0]                       ingress_need_int;
  logic [SLOTS:0]                       ingress_need_vec;
  logic [SLOTS:0]                       ingress_branch_pops_int;
  logic [SLOTS:0]                       ingress_branch_pops_vec;
  logic                                 ingress_has_branch;
  logic [2:0]                           ingress_branch_slot;

  logic commit;
  logic redirect_accepted;

  assign ingress_load = dec_valid & dec_ready;

  for (genvar i = 0; i < SLOTS; i++) begin : g_ingress
    ren_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (ingress_load),
      .test_enable (scan_en),
      .gated_clk   (ingress_clk[i])
    );

    logic [DEC_SLOT_WIDTH-1:0] slot_q;
    logic [LOGICAL_REGS-1:0]   destination_hot_q;
    logic [SLOTS-1:0]          offset_q;
    logic                      in_checkpoint_q;

    always_ff @(posedge ingress_clk[i]) begin
      slot_q            <= dec_kept[i];
      destination_hot_q <= dec_destination_hot[i];
      offset_q          <= dec_offset[i];
      in_checkpoint_q   <= dec_in_checkpoint[i];
    end

    assign ingress_slot[i]            = slot_q;
    assign ingress_destination_hot[i] = destination_hot_q;
    assign ingress_offset[i]          = offset_q;
    assign ingress_in_checkpoint[i]   = in_checkpoint_q;
  end

  always_ff @(posedge ingress_clk[0]) begin
    ingress_need_int        <= dec_need_int;
    ingress_need_vec        <= dec_need_vec;
    ingress_branch_pops_int <= dec_branch_pops_int;
    ingress_branch_pops_vec <= dec_branch_pops_vec;
    ingress_has_branch      <= |dec_branch;
    ingress_branch_slot     <= dec_branch_slot;
  end

  // A redirect empties the register, and the bundle offered then may enter
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= ingress_load | (ingress_valid & ~commit & ~redirect_accepted);
    end
  end

  // --------------------------------------------------------------------------
  // Ingress fields
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                     slot_valid;
  logic [SLOTS-1:0]                     slot_write;
  logic [SLOTS-1:0]                     slot_class;
  logic [SLOTS-1:0][REG_WIDTH-1:0]      slot_destination;
  logic [SLOTS-1:0][2:0][REG_WIDTH-1:0] slot_source;
  logic [SLOTS-1:0][2:0]                source_valid;
  logic [SLOTS-1:0][3:0][REG_WIDTH-1:0] slot_register;
  logic [SLOTS-1:0]                     slot_write_int;
  logic [SLOTS-1:0]                     slot_write_vec;

  for (genvar i = 0; i < SLOTS; i++) begin : g_field
    assign slot_valid[i]       = ingress_slot[i][DEC_SLOT_VALID];
    assign slot_write[i]       = slot_valid[i] & ingress_slot[i][DEC_DST_VALID];
    assign slot_class[i]       = ingress_slot[i][DEC_CLASS];
    assign slot_destination[i] = ingress_slot[i][DEC_DST +: REG_WIDTH];
    assign slot_source[i][0]   = ingress_slot[i][DEC_SRC0 +: REG_WIDTH];
    assign slot_source[i][1]   = ingress_slot[i][DEC_SRC1 +: REG_WIDTH];
    assign slot_source[i][2]   = ingress_slot[i][DEC_SRC2 +: REG_WIDTH];
    assign source_valid[i][0]  = slot_valid[i] & ingress_slot[i][DEC_SRC0_VALID];
    assign source_valid[i][1]  = slot_valid[i] & ingress_slot[i][DEC_SRC1_VALID];
    assign source_valid[i][2]  = slot_valid[i] & ingress_slot[i][DEC_SRC2_VALID];
    assign slot_register[i]    = {slot_destination[i], slot_source[i][2], slot_source[i][1], slot_source[i][0]};
    assign slot_write_int[i]   = slot_write[i] & ~slot_class[i];
    assign slot_write_vec[i]   = slot_write[i] & slot_class[i];
  end

  // --------------------------------------------------------------------------
  // Rename enable
  // --------------------------------------------------------------------------
  logic tags_ready_int;
  logic tags_ready_vec;
  logic checkpoint_ready;
  logic history_ready;
  logic restore_busy;
  logic init_done_int;
  logic init_done_vec;
  logic init_done;

  assign init_done = init_done_int & init_done_vec;

  assign commit = active
                & ingress_valid
                & dsp_ready_seen
                & tags_ready_int
                & tags_ready_vec
                & (checkpoint_ready | ~ingress_has_branch)
                & history_ready
                & ~restore_busy;

  assign dec_ready = active & (~ingress_valid | commit | redirect_accepted);

  // --------------------------------------------------------------------------
  // Map reads and intra-bundle override
  // --------------------------------------------------------------------------
  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] map_int;
  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] map_vec;
  logic [SLOTS-1:0][3:0][TAG_WIDTH-1:0]   map_tag;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]        pop_tag_int;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]        pop_tag_vec;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]        new_tag;
  logic [SLOTS-1:0][2:0][TAG_WIDTH-1:0]   source_tag;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]        old_tag;

  ren_map_read u_read_slot0 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[0]), .logical(slot_register[0]), .tag(map_tag[0]));
  ren_map_read u_read_slot1 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[1]), .logical(slot_register[1]), .tag(map_tag[1]));
  ren_map_read u_read_slot2 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[2]), .logical(slot_register[2]), .tag(map_tag[2]));
  ren_map_read u_read_slot3 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[3]), .logical(slot_register[3]), .tag(map_tag[3]));
  ren_map_read u_read_slot4 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[4]), .logical(slot_register[4]), .tag(map_tag[4]));
  ren_map_read u_read_slot5 (.map_int(map_int), .map_vec(map_vec), .slot_class(slot_class[5]), .logical(slot_register[5]), .tag(map_tag[5]));

  for (genvar i = 0; i < SLOTS; i++) begin : g_new_tag
    assign new_tag[i] = slot_class[i] ? pop_tag_vec[i] : pop_tag_int[i];
  end

  ren_dependency u_dependency (
    .slot_write       (slot_write),
    .slot_class       (slot_class),
    .slot_destination (slot_destination),
    .slot_source      (slot_source),
    .source_valid     (source_valid),
    .new_tag          (new_tag),
    .map_tag          (map_tag),
    .source_tag       (source_tag),
    .old_tag          (old_tag)
  );

  // --------------------------------------------------------------------------
  // Checkpoint record
  // --------------------------------------------------------------------------
  localparam int INT_COPY = MAP_BITS + INT_EXTRA;
  localparam int VEC_COPY = MAP_BITS + VEC_EXTRA;

  logic [SHADOWS-1:0]         snapshot_write;
  logic [SHADOWS-1:0]         select;
  logic [PART_EXTRA-1:0]      checkpoint_int;
  logic [PART_EXTRA-1:0]      checkpoint_vec;
  logic [HISTORY_POINTER-1:0] write_pointer;
  logic [INT_COPY-1:0]        selected_int;
  logic [VEC_COPY-1:0]        selected_vec;
  logic [INT_COPY-1:0]        restore_int;
  logic [VEC_COPY-1:0]        restore_vec;
  logic [INT_COPY-1:0]        store_int;
  logic [VEC_COPY-1:0]        store_vec;
  logic [STORE_WIDTH-1:0]     store_write_data;
  logic [STORE_WIDTH-1:0]     store_read_data;
  logic                       restore;
  logic                       restore_free;
  logic                       restore_from_store;

  // Store row: integer part, vector part, history position, branch slot
  assign store_write_data = {
    {(STORE_WIDTH-RECORD_WIDTH){1'b0}},
    selected_int[INT_COPY-1:PART_WIDTH],
    selected_vec,
    selected_int[PART_WIDTH-1:0]
  };

  assign store_int = {
    store_read_data[RECORD_BRANCH_SLOT +: 3],
    store_read_data[RECORD_HISTORY +: HISTORY_POINTER],
    store_read_data[RECORD_INT +: PART_WIDTH]
  };
  assign store_vec = store_read_data[RECORD_VEC +: PART_WIDTH];

  // --------------------------------------------------------------------------
  // Maps
  // --------------------------------------------------------------------------
  ren_map #(
    .SHADOWS     (SHADOWS),
    .EXTRA_WIDTH (INT_EXTRA)
  ) u_map_int (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .commit             (commit),
    .slot_write         (slot_write_int),
    .slot_destination   (ingress_destination_hot),
    .slot_tag           (pop_tag_int),
    .slot_in_checkpoint (ingress_in_checkpoint),
    .entries            (map_int),
    .snapshot_write     (snapshot_write),
    .snapshot_extra     ({ingress_branch_slot, write_pointer, checkpoint_int}),
    .select             (select),
    .selected           (selected_int),
    .restore            (restore),
    .restore_from_store (restore_from_store),
    .store_record       (store_int),
    .restore_record     (restore_int)
  );

  ren_map #(
    .SHADOWS     (SHADOWS),
    .EXTRA_WIDTH (VEC_EXTRA)
  ) u_map_vec (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .commit             (commit),
    .slot_write         (slot_write_vec),
    .slot_destination   (ingress_destination_hot),
    .slot_tag           (pop_tag_vec),
    .slot_in_checkpoint (ingress_in_checkpoint),
    .entries            (map_vec),
    .snapshot_write     (snapshot_write),
    .snapshot_extra     (checkpoint_vec),
    .select             (select),
    .selected           (selected_vec),
    .restore            (restore),
    .restore_from_store (restore_from_store),
    .store_record       (store_vec),
    .restore_record     (restore_vec)
  );

  // --------------------------------------------------------------------------
  // Free lists
  // --------------------------------------------------------------------------
  logic [2:0]                      push_count_int;
  logic [2:0]                      push_count_vec;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] push_tags_int;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] push_tags_vec;
  logic [TAG_WIDTH-1:0]            free_int_tags;
  logic [TAG_WIDTH-1:0]            free_vec_tags;

  logic                      free_int_read_enable;
  logic [FREE_ROW_WIDTH-1:0] free_int_read_address;
  logic [63:0]               free_int_read_data;
  logic                      free_int_write_enable;
  logic [FREE_ROW_WIDTH-1:0] free_int_write_address;
  logic [63:0]               free_int_write_data;
  logic [63:0]               free_int_write_mask;
  logic                      free_vec_read_enable;
  logic [FREE_ROW_WIDTH-1:0] free_vec_read_address;
  logic [63:0]               free_vec_read_data;
  logic                      free_vec_write_enable;
  logic [FREE_ROW_WIDTH-1:0] free_vec_write_address;
  logic [63:0]               free_vec_write_data;
  logic [63:0]               free_vec_write_mask;

  ren_free_list u_free_int (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .init_done      (init_done_int),
    .init_done_next (init_done_next_int),
    .commit         (commit),
    .need           (ingress_need_int),
    .offset         (ingress_offset),
    .tags_ready     (tags_ready_int),
    .slot_tag       (pop_tag_int),
    .branch_pops    (ingress_branch_pops_int),
    .checkpoint     (checkpoint_int),
    .restore        (restore_free),
    .restore_state  (restore_int[PART_WIDTH-1:MAP_BITS]),
    .push_count     (push_count_int),
    .push_tags      (push_tags_int),
    .free_count     (free_int_tags),
    .read_enable    (free_int_read_enable),
    .read_address   (free_int_read_address),
    .read_data      (free_int_read_data),
    .write_enable   (free_int_write_enable),
    .write_address  (free_int_write_address),
    .write_data     (free_int_write_data),
    .write_mask     (free_int_write_mask)
  );

  ren_free_list u_free_vec (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .init_done      (init_done_vec),
    .init_done_next (init_done_next_vec),
    .commit         (commit),
    .need           (ingress_need_vec),
    .offset         (ingress_offset),
    .tags_ready     (tags_ready_vec),
    .slot_tag       (pop_tag_vec),
    .branch_pops    (ingress_branch_pops_vec),
    .checkpoint     (checkpoint_vec),
    .restore        (restore_free),
    .restore_state  (restore_vec[PART_WIDTH-1:MAP_BITS]),
    .push_count     (push_count_vec),
    .push_tags      (push_tags_vec),
    .free_count     (free_vec_tags),
    .read_enable    (free_vec_read_enable),
    .read_address   (free_vec_read_address),
    .read_data      (free_vec_read_data),
    .write_enable   (free_vec_write_enable),
    .write_address  (free_vec_write_address),
    .write_data     (free_vec_write_data),
    .write_mask     (free_vec_write_mask)
  );

  ren_sram_1r1w_64x64 u_free_sram_int (
    .clk           (core_clk),
    .read_enable   (free_int_read_enable),
    .read_address  (free_int_read_address),
    .read_data     (free_int_read_data),
    .write_enable  (free_int_write_enable),
    .write_address (free_int_write_address),
    .write_data    (free_int_write_data),
    .write_mask    (free_int_write_mask)
  );

  ren_sram_1r1w_64x64 u_free_sram_vec (
    .clk           (core_clk),
    .read_enable   (free_vec_read_enable),
    .read_address  (free_vec_read_address),
    .read_data     (free_vec_read_data),
    .write_enable  (free_vec_write_enable),
    .write_address (free_vec_write_address),
    .write_data    (free_vec_write_data),
    .write_mask    (free_vec_write_mask)
  );

  // --------------------------------------------------------------------------
  // Checkpoints and store
  // --------------------------------------------------------------------------
  logic                        restore_active;
  logic                        restore_active_next;
  logic                        retire_wait;
  logic                        restore_outstanding;
  logic                        restore_outstanding_next;
  logic                        retire_seen;
  logic                        retire_accept;
  logic                        retire_branch;
  logic                        event_redirect;
  logic [CHECKPOINT_WIDTH-1:0] next_checkpoint;
  logic                        store_enable;
  logic                        store_write_enable;
  logic [CHECKPOINT_WIDTH-1:0] store_address;
  logic [6:0]                  live_checkpoints;
  logic                        error_rdr_not_live;
  logic                        error_brs_not_live;
  logic                        error_ret_empty;
  logic                        event_store_restore;

  ren_checkpoint #(
    .SHADOWS (SHADOWS)
  ) u_checkpoint (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .active                   (active),
    .commit                   (commit),
    .has_branch               (ingress_has_branch),
    .checkpoint_ready         (checkpoint_ready),
    .next_checkpoint          (next_checkpoint),
    .snapshot_write           (snapshot_write),
    .rdr_valid                (rdr_valid),
    .rdr_ckpt                 (rdr_ckpt),
    .brs_valid                (brs_valid),
    .brs_ckpt                 (brs_ckpt),
    .retire_seen              (retire_seen),
    .retire_accept            (retire_accept),
    .retire_branch            (retire_branch),
    .redirect_accepted        (redirect_accepted),
    .restore_busy             (restore_busy),
    .restore_active           (restore_active),
    .restore_active_next      (restore_active_next),
    .restore                  (restore),
    .restore_free             (restore_free),
    .restore_from_store       (restore_from_store),
    .retire_wait              (retire_wait),
    .restore_outstanding      (restore_outstanding),
    .restore_outstanding_next (restore_outstanding_next),
    .select                   (select),
    .store_enable             (store_enable),
    .store_write_enable       (store_write_enable),
    .store_address            (store_address),
    .live_count               (live_checkpoints),
    .error_rdr_not_live       (error_rdr_not_live),
    .error_brs_not_live       (error_brs_not_live),
    .event_redirect           (event_redirect),
    .event_store_restore      (event_store_restore)
  );

  ren_sram_1rw_64x256 u_store_sram0 (
    .clk          (core_clk),
    .enable       (store_enable),
    .write_enable (store_write_enable),
    .address      (store_address),
    .write_data   (store_write_data[0 +: 256]),
    .read_data    (store_read_data[0 +: 256])
  );

  ren_sram_1rw_64x256 u_store_sram1 (
    .clk          (core_clk),
    .enable       (store_enable),
    .write_enable (store_write_enable),
    .address      (store_address),
    .write_data   (store_write_data[256 +: 256]),
    .read_data    (store_read_data[256 +: 256])
  );

  ren_sram_1rw_64x256 u_store_sram2 (
    .clk          (core_clk),
    .enable       (store_enable),
    .write_enable (store_write_enable),
    .address      (store_address),
    .write_data   (store_write_data[512 +: 256]),
    .read_data    (store_read_data[512 +: 256])
  );

  // --------------------------------------------------------------------------
  // Egress register
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][DSP_SLOT_WIDTH-1:0] renamed;
  logic [CHECKPOINT_WIDTH-1:0]          renamed_checkpoint;
  logic                                 egress_valid;
  logic [SLOTS-1:0]                     egress_clk;
  logic [SLOTS-1:0][DSP_SLOT_WIDTH-1:0] egress_slot;
  logic [SLOTS-1:0][REG_WIDTH-1:0]      egress_destination;
  logic [CHECKPOINT_WIDTH-1:0]          egress_checkpoint;

  for (genvar i = 0; i < SLOTS; i++) begin : g_renamed
    assign renamed[i][DSP_DST_TAG +: TAG_WIDTH]  = new_tag[i] & {TAG_WIDTH{slot_write[i]}};
    assign renamed[i][DSP_DST_VALID]             = slot_write[i];
    assign renamed[i][DSP_OLD_TAG +: TAG_WIDTH]  = old_tag[i];
    assign renamed[i][DSP_SRC0_TAG +: TAG_WIDTH] = source_tag[i][0];
    assign renamed[i][DSP_SRC0_VALID]            = source_valid[i][0];
    assign renamed[i][DSP_SRC1_TAG +: TAG_WIDTH] = source_tag[i][1];
    assign renamed[i][DSP_SRC1_VALID]            = source_valid[i][1];
    assign renamed[i][DSP_SRC2_TAG +: TAG_WIDTH] = source_tag[i][2];
    assign renamed[i][DSP_SRC2_VALID]            = source_valid[i][2];
    assign renamed[i][DSP_CLASS]                 = slot_valid[i] & slot_class[i];
    assign renamed[i][DSP_BRANCH]                = ingress_slot[i][DEC_BRANCH];
    assign renamed[i][DSP_SLOT_VALID]            = slot_valid[i];
    assign renamed[i][DSP_INFO +: INFO_WIDTH]    = ingress_slot[i][DEC_INFO +: INFO_WIDTH] & {INFO_WIDTH{slot_valid[i]}};
  end

  assign renamed_checkpoint = next_checkpoint & {CHECKPOINT_WIDTH{ingress_has_branch}};

  for (genvar i = 0; i < SLOTS; i++) begin : g_egress
    ren_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (commit),
      .test_enable (scan_en),
      .gated_clk   (egress_clk[i])
    );

    logic [DSP_SLOT_WIDTH-1:0] slot_q;
    logic [REG_WIDTH-1:0]      destination_q;

    always_ff @(posedge egress_clk[i]) begin
      slot_q        <= renamed[i];
      destination_q <= slot_destination[i];
    end

    assign egress_slot[i]        = slot_q;
    assign egress_destination[i] = destination_q;
  end

  always_ff @(posedge egress_clk[0]) begin
    egress_checkpoint <= renamed_checkpoint;
  end

  // No bundle is loaded at the edge that samples core_rst high, so that the
  // registered reset stays out of the dispatch outputs
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= commit & ~core_rst;
    end
  end

  // The bundle renamed in the cycle of an accepted redirect is never shown
  assign dsp_valid                              = egress_valid & ~redirect_accepted;
  assign dsp_bundle[DSP_WIDTH-1:DSP_CHECKPOINT] = egress_checkpoint & {CHECKPOINT_WIDTH{dsp_valid}};
  assign dsp_bundle[DSP_CHECKPOINT-1:0]         = egress_slot & {DSP_CHECKPOINT{dsp_valid}};

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                egress_write;
  logic [SLOTS-1:0]                egress_class;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] egress_old_tag;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] egress_new_tag;

  for (genvar i = 0; i < SLOTS; i++) begin : g_egress_field
    assign egress_write[i]   = egress_slot[i][DSP_DST_VALID];
    assign egress_class[i]   = egress_slot[i][DSP_CLASS];
    assign egress_old_tag[i] = egress_slot[i][DSP_OLD_TAG +: TAG_WIDTH];
    assign egress_new_tag[i] = egress_slot[i][DSP_DST_TAG +: TAG_WIDTH];
  end

  logic             history_read_enable;
  logic [6:0]       history_read_address;
  logic [2:0][63:0] history_read_data;
  logic             history_write_enable;
  logic [6:0]       history_write_address;
  logic [2:0][63:0] history_write_data;
  logic [2:0][63:0] history_write_mask;
  logic [7:0]       outstanding_bundles;

  ren_history u_history (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .active                   (active),
    .commit                   (commit),
    .has_branch               (ingress_has_branch),
    .history_ready            (history_ready),
    .write_pointer            (write_pointer),
    .present                  (dsp_valid),
    .slot_write               (egress_write),
    .slot_class               (egress_class),
    .slot_destination         (egress_destination),
    .slot_old_tag             (egress_old_tag),
    .slot_new_tag             (egress_new_tag),
    .restore                  (restore),
    .restore_pointer          (restore_int[PART_WIDTH +: HISTORY_POINTER]),
    .restore_slot             (restore_int[PART_WIDTH+HISTORY_POINTER +: 3]),
    .restore_active           (restore_active),
    .restore_active_next      (restore_active_next),
    .restore_outstanding      (restore_outstanding),
    .restore_outstanding_next (restore_outstanding_next),
    .retire_wait              (retire_wait),
    .ret_valid                (ret_valid),
    .retire_seen              (retire_seen),
    .retire_accept            (retire_accept),
    .retire_branch            (retire_branch),
    .error_ret_empty          (error_ret_empty),
    .push_count_int           (push_count_int),
    .push_tags_int            (push_tags_int),
    .push_count_vec           (push_count_vec),
    .push_tags_vec            (push_tags_vec),
    .outstanding              (outstanding_bundles),
    .read_enable              (history_read_enable),
    .read_address             (history_read_address),
    .read_data                (history_read_data),
    .write_enable             (history_write_enable),
    .write_address            (history_write_address),
    .write_data               (history_write_data),
    .write_mask               (history_write_mask)
  );

  ren_sram_1r1w_128x64 u_history_sram0 (
    .clk           (core_clk),
    .read_enable   (history_read_enable),
    .read_address  (history_read_address),
    .read_data     (history_read_data[0]),
    .write_enable  (history_write_enable),
    .write_address (history_write_address),
    .write_data    (history_write_data[0]),
    .write_mask    (history_write_mask[0])
  );

  ren_sram_1r1w_128x64 u_history_sram1 (
    .clk           (core_clk),
    .read_enable   (history_read_enable),
    .read_address  (history_read_address),
    .read_data     (history_read_data[1]),
    .write_enable  (history_write_enable),
    .write_address (history_write_address),
    .write_data    (history_write_data[1]),
    .write_mask    (history_write_mask[1])
  );

  ren_sram_1r1w_128x64 u_history_sram2 (
    .clk           (core_clk),
    .read_enable   (history_read_enable),
    .read_address  (history_read_address),
    .read_data     (history_read_data[2]),
    .write_enable  (history_write_enable),
    .write_address (history_write_address),
    .write_data    (history_write_data[2]),
    .write_mask    (history_write_mask[2])
  );

  // --------------------------------------------------------------------------
  // Control, counters and status
  // --------------------------------------------------------------------------
  logic       waiting;
  logic [2:0] presented_ops;

  assign waiting = active & ingress_valid & ~commit & ~redirect_accepted;

  logic [SLOTS-1:0] egress_slot_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_egress_valid
    assign egress_slot_valid[i] = egress_slot[i][DSP_SLOT_VALID] & dsp_valid;
  end

  always_comb begin
    presented_ops = '0;
    for (int i = 0; i < SLOTS; i++) begin
      presented_ops = presented_ops + 3'(egress_slot_valid[i]);
    end
  end

  ren_control #(
    .SHADOWS (SHADOWS)
  ) u_control (
    .ctl_clk             (ctl_clk),
    .ctl_reset           (ctl_reset),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .init_done           (init_done),
    .restore_active      (restore_busy),
    .live_checkpoints    (live_checkpoints),
    .outstanding_bundles (outstanding_bundles),
    .free_int_tags       (free_int_tags),
    .free_vec_tags       (free_vec_tags),
    .event_bundle        (dsp_valid),
    .event_ops           (presented_ops),
    .stall_dispatch      (waiting & ~dsp_ready_seen),
    .stall_int_tags      (waiting & ~tags_ready_int),
    .stall_vec_tags      (waiting & ~tags_ready_vec),
    .stall_checkpoint    (waiting & ingress_has_branch & ~checkpoint_ready),
    .stall_history       (waiting & ~history_ready),
    .stall_restore       (waiting & restore_busy),
    .event_redirect      (event_redirect),
    .event_store_restore (event_store_restore),
    .event_retire        (retire_accept),
    .error_rdr_not_live  (error_rdr_not_live),
    .error_brs_not_live  (error_brs_not_live),
    .error_ret_empty     (error_ret_empty)
  );

endmodule
