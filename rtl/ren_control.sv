// ==========================================================================
// ren_control.sv  AXI4-Lite slave, configuration and stall counters
// ==========================================================================

module ren_control #(
    parameter int SHADOWS = 4
) (
    input  logic        ctl_clk,
    input  logic        ctl_reset,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        scan_en,

    // AXI4-Lite slave
    // verilator lint_off UNUSEDSIGNAL
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    // verilator lint_on UNUSEDSIGNAL

    // Core status
    input  logic        init_done,
    input  logic        restore_active,
    input  logic [6:0]  live_checkpoints,
    input  logic [7:0]  outstanding_bundles,
    input  logic [8:0]  free_int_tags,
    input  logic [8:0]  free_vec_tags,

    // Core events
    input  logic        event_bundle,
    input  logic [2:0]  event_ops,
    input  logic        stall_dispatch,
    input  logic        stall_int_tags,
    input  logic        stall_vec_tags,
    input  logic        stall_checkpoint,
    input  logic        stall_history,
    input  logic        stall_restore,
    input  logic        event_redirect,
    input  logic        event_store_restore,
    input  logic        event_retire,
    input  logic        error_rdr_not_live,
    input  logic        error_brs_not_live,
    input  logic        error_ret_empty
);

    // ======================================================================
    // Register map
    // ======================================================================

    // Word addresses
    localparam logic [9:0] WORD_ID        = 10'h000;
    localparam logic [9:0] WORD_CONTROL   = 10'h001;
    localparam logic [9:0] WORD_STATUS    = 10'h002;
    localparam logic [9:0] WORD_FREE_TAGS = 10'h003;
    localparam logic [9:0] WORD_ERROR     = 10'h004;
    localparam logic [9:0] WORD_COUNTER   = 10'h008;

    // Counter numbers, in address order from WORD_COUNTER
    localparam int CYCLES           = 0;
    localparam int BUNDLES          = 1;
    localparam int OPS              = 2;
    localparam int STALL_DISPATCH   = 3;
    localparam int STALL_INT_TAGS   = 4;
    localparam int STALL_VEC_TAGS   = 5;
    localparam int STALL_CHECKPOINT = 6;
    localparam int STALL_HISTORY    = 7;
    localparam int STALL_RESTORE    = 8;
    localparam int REDIRECTS        = 9;
    localparam int STORE_RESTORES   = 10;
    localparam int RETIRES          = 11;
    localparam int COUNTERS         = 12;

    localparam logic [31:0] IDENTITY = {16'h4C52, 8'd1, 8'(SHADOWS)};

    // ======================================================================
    // Control domain: AXI4-Lite slave and CONTROL
    // ======================================================================

    logic        in_reset;
    logic        address_held;
    logic        address_held_control;
    logic        address_held_error;
    logic        data_held;
    logic        data_held_strobe;
    logic [2:0]  data_held_bits;
    logic        write_response;
    logic        read_response;
    logic [31:0] read_data;
    logic        count_enable;
    logic        count_clear;
    logic [2:0]  error_clear;

    logic        address_fire;
    logic        data_fire;
    logic        address_control;
    logic        address_error;
    logic        write_now;
    logic        write_control;
    logic        write_error;
    logic        write_strobe;
    logic [2:0]  write_bits;
    logic        read_fire;
    logic [31:0] read_value;

    // Ready outputs
    assign in_reset    = ctl_reset;
    assign axi_awready = ~in_reset & ~address_held & ~write_response;
    assign axi_wready  = ~in_reset & ~data_held & ~write_response;
    assign axi_arready = ~in_reset & ~read_response;

    // Responses
    assign axi_bvalid = write_response & ~ctl_reset;
    assign axi_bresp  = 2'b00;
    assign axi_rvalid = read_response & ~ctl_reset;
    assign axi_rdata  = read_data & {32{~ctl_reset}};
    assign axi_rresp  = 2'b00;

    // Write decode
    assign address_fire    = axi_awvalid & axi_awready;
    assign data_fire       = axi_wvalid & axi_wready;
    assign address_control = axi_awaddr[11:2] == WORD_CONTROL;
    assign address_error   = axi_awaddr[11:2] == WORD_ERROR;

    assign write_now     = (address_fire | address_held) & (data_fire | data_held);
    assign write_control = address_held ? address_held_control : address_control;
    assign write_error   = address_held ? address_held_error : address_error;
    assign write_strobe  = data_held ? data_held_strobe : axi_wstrb[0];
    assign write_bits    = data_held ? data_held_bits : axi_wdata[2:0];

    // Write address channel
    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            address_held <= 1'b0;
        end
        else if (write_now) begin
            address_held <= 1'b0;
        end
        else if (address_fire) begin
            address_held <= 1'b1;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (address_fire) begin
            address_held_control <= address_control;
            address_held_error   <= address_error;
        end
    end

    // Write data channel
    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            data_held <= 1'b0;
        end
        else if (write_now) begin
            data_held <= 1'b0;
        end
        else if (data_fire) begin
            data_held <= 1'b1;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (data_fire) begin
            data_held_strobe <= axi_wstrb[0];
            data_held_bits   <= axi_wdata[2:0];
        end
    end

    // Write response
    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            write_response <= 1'b0;
        end
        else if (write_now) begin
            write_response <= 1'b1;
        end
        else if (axi_bready) begin
            write_response <= 1'b0;
        end
    end

    // CONTROL and clear pulses
    // Each pulse lasts one ctl_clk cycle, that is two core cycles.
    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            count_enable <= 1'b1;
        end
        else if (write_now & write_control & write_strobe) begin
            count_enable <= write_bits[0];
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            count_clear <= 1'b0;
            error_clear <= 3'b000;
        end
        else begin
            count_clear <= write_now & write_control & write_strobe & write_bits[1];
            error_clear <= {3{write_now & write_error & write_strobe}} & write_bits;
        end
    end

    // Read channel
    assign read_fire = axi_arvalid & axi_arready;

    always_ff @(posedge ctl_clk) begin
        if (ctl_reset) begin
            read_response <= 1'b0;
            read_data     <= 32'd0;
        end
        else if (read_fire) begin
            read_response <= 1'b1;
            read_data     <= read_value;
        end
        else if (axi_rready) begin
            read_response <= 1'b0;
            read_data     <= 32'd0;
        end
    end

    // ======================================================================
    // Core domain: status, ERROR and counters
    // ======================================================================

    logic        init_done_seen;
    logic        restore_seen;
    logic [6:0]  live_seen;
    logic [7:0]  outstanding_seen;
    logic [8:0]  free_int_seen;
    logic [8:0]  free_vec_seen;

    logic        cycle_seen;
    logic        bundle_seen;
    logic [2:0]  ops_seen;
    logic [5:0]  stall_seen;
    logic        redirect_seen;
    logic        store_restore_seen;
    logic        retire_seen;
    logic        clear_seen;
    logic        counters_clear;
    logic        counting;
    logic        clearing;
    logic [2:0]  error_seen;

    logic [2:0]  error;
    logic [2:0]  error_clear_seen;
    logic [2:0]  error_clear_now;

    logic [2:0]  increment [COUNTERS];
    logic [31:0] count     [COUNTERS];

    // Status copies
    always_ff @(posedge core_clk) begin
        init_done_seen   <= init_done;
        restore_seen     <= restore_active;
        live_seen        <= live_checkpoints;
        outstanding_seen <= outstanding_bundles;
        free_int_seen    <= free_int_tags;
        free_vec_seen    <= free_vec_tags;
    end

    // CONTROL as seen by the core domain
    // CONTROL is taken at its reset value, with no clear, while ctl_reset is
    // high, so that a core reset that ends first never counts with an
    // undefined CONTROL.
    assign counting = count_enable | ctl_reset;
    assign clearing = count_clear & ~ctl_reset;

    // Event register
    // Events are registered once to keep the counter adders off the rename
    // paths. COUNT_ENABLE and COUNT_CLEAR are registered with them, so that
    // both act on the events of the core cycle in which they hold.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            cycle_seen         <= 1'b0;
            bundle_seen        <= 1'b0;
            ops_seen           <= 3'd0;
            stall_seen         <= 6'd0;
            redirect_seen      <= 1'b0;
            store_restore_seen <= 1'b0;
            retire_seen        <= 1'b0;
            clear_seen         <= 1'b0;
        end
        else begin
            cycle_seen         <= counting;
            bundle_seen        <= counting & event_bundle;
            ops_seen           <= {3{counting & event_bundle}} & event_ops;
            stall_seen         <= {6{counting}} & {stall_restore, stall_history, stall_checkpoint,
                                                  stall_vec_tags, stall_int_tags, stall_dispatch};
            redirect_seen      <= counting & event_redirect;
            store_restore_seen <= counting & event_store_restore;
            retire_seen        <= counting & event_retire;
            clear_seen         <= clearing;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            error_seen <= 3'd0;
        end
        else begin
            error_seen <= {error_ret_empty, error_brs_not_live, error_rdr_not_live};
        end
    end

    // ERROR bits
    // The clear acts once, in the first core cycle of its pulse. It also
    // removes the errors registered in that cycle, which arrived before the
    // write edge, and keeps those that arrive in the cycle after the edge.
    always_ff @(posedge core_clk) begin
        error_clear_seen <= error_clear;
    end

    assign error_clear_now = error_clear & ~error_clear_seen & ~{3{ctl_reset}};

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            error <= 3'b000;
        end
        else begin
            error <= (error | error_seen) & ~error_clear_now;
        end
    end

    // Counter increments
    always_comb begin
        increment[CYCLES]           = {2'b00, cycle_seen};
        increment[BUNDLES]          = {2'b00, bundle_seen};
        increment[OPS]              = ops_seen;
        increment[STALL_DISPATCH]   = {2'b00, stall_seen[0]};
        increment[STALL_INT_TAGS]   = {2'b00, stall_seen[1]};
        increment[STALL_VEC_TAGS]   = {2'b00, stall_seen[2]};
        increment[STALL_CHECKPOINT] = {2'b00, stall_seen[3]};
        increment[STALL_HISTORY]    = {2'b00, stall_seen[4]};
        increment[STALL_RESTORE]    = {2'b00, stall_seen[5]};
        increment[REDIRECTS]        = {2'b00, redirect_seen};
        increment[STORE_RESTORES]   = {2'b00, store_restore_seen};
        increment[RETIRES]          = {2'b00, retire_seen};
    end

    // Counter clear
    // The counters read zero from the first cycle of the pulse, and stay
    // clear one cycle past it while the event register drains the events
    // of the pulse.
    assign counters_clear = core_reset | clearing | clear_seen;

    // Counter bank
    // Each counter has its own clock gate, opened by a count or a clear, so
    // the flip-flops hold by gating and have no hold multiplexer.
    for (genvar i = 0; i < COUNTERS; i++) begin : counter
        logic        enable;
        logic        gated_clk;
        logic [31:0] total;

        assign enable = counters_clear | (increment[i] != 3'd0);

        ren_clock_gate gate (
            .clk         (core_clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (counters_clear) begin
                total <= 32'd0;
            end
            else begin
                total <= total + {29'd0, increment[i]};
            end
        end

        assign count[i] = total;
    end

    // ======================================================================
    // Read multiplexer
    // ======================================================================

    always_comb begin
        read_value = 32'd0;
        case (axi_araddr[11:2])
            WORD_ID: begin
                read_value = IDENTITY;
            end
            WORD_CONTROL: begin
                read_value = {31'd0, count_enable};
            end
            WORD_STATUS: begin
                read_value = {8'd0, outstanding_seen, 1'b0, live_seen, 6'd0, restore_seen, init_done_seen};
            end
            WORD_FREE_TAGS: begin
                read_value = {7'd0, free_vec_seen, 7'd0, free_int_seen};
            end
            WORD_ERROR: begin
                read_value = {29'd0, error};
            end
            default: begin
                for (int i = 0; i < COUNTERS; i++) begin
                    if (axi_araddr[11:2] == WORD_COUNTER + 10'(i)) begin
                        read_value = count[i];
                    end
                end
            end
        endcase

        // Core-domain registers read as zero while the core reset acts,
        // which covers the first control edge of a two-cycle reset.
        if (core_reset && axi_araddr[11:2] != WORD_ID && axi_araddr[11:2] != WORD_CONTROL) begin
            read_value = 32'd0;
        end
    end

endmodule
