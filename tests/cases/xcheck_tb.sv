// ==========================================================================
// xcheck_tb.sv  Unknown-output check after reset with random traffic
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ======================================================================
    // Settings
    // ======================================================================

    localparam real CORE_HALF      = 0.625;
    localparam int  INIT_CYCLES    = 80;
    localparam int  TRAFFIC_CYCLES = 400;
    localparam int  SLOTS          = 6;
    localparam int  DSP_SLOT       = 57;

    int   seed;
    int   state;
    int   unknowns;
    int   checked_cycles;
    bit   checking;
    logic decode_taken;
    logic address_taken;
    logic data_taken;
    logic read_taken;

    // Traffic counts
    int decode_transfers;
    int bundles;
    int retires;
    int redirects;
    int resolves;
    int writes;
    int reads;

    // ======================================================================
    // Clocks
    // ======================================================================

    logic core_clk;
    logic ctl_clk;

    // Both clocks rise in the same time step, as the divided clock does
    initial begin
        core_clk = 1'b0;
        ctl_clk  = 1'b0;
        forever begin
            #(CORE_HALF);
            core_clk = 1'b1;
            ctl_clk  = 1'b1;
            #(CORE_HALF);
            core_clk = 1'b0;
            #(CORE_HALF);
            core_clk = 1'b1;
            #(CORE_HALF);
            core_clk = 1'b0;
            ctl_clk  = 1'b0;
        end
    end

    // ======================================================================
    // Design
    // ======================================================================

    logic         core_rst;
    logic         ctl_rst;
    logic         dec_valid;
    logic         dec_ready;
    logic [191:0] dec_bundle;
    logic         dsp_valid;
    logic         dsp_ready;
    logic [347:0] dsp_bundle;
    logic         ret_valid;
    logic         rdr_valid;
    logic [5:0]   rdr_ckpt;
    logic         brs_valid;
    logic [5:0]   brs_ckpt;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    larkspur_ren dut (
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .ctl_clk     (ctl_clk),
        .ctl_rst     (ctl_rst),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .dec_bundle  (dec_bundle),
        .dsp_valid   (dsp_valid),
        .dsp_ready   (dsp_ready),
        .dsp_bundle  (dsp_bundle),
        .ret_valid   (ret_valid),
        .rdr_valid   (rdr_valid),
        .rdr_ckpt    (rdr_ckpt),
        .brs_valid   (brs_valid),
        .brs_ckpt    (brs_ckpt),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ======================================================================
    // Unknown check
    // ======================================================================

    task automatic flag(input string name, input logic unknown);
        if (unknown) begin
            unknowns++;
            if (unknowns <= 20) begin
                $display("XCHECK unknown %s at %0t ps", name, $time);
            end
        end
    endtask

    // Outputs are sampled in the middle of each core cycle. Each call takes
    // one signal, because Icarus 13 misjudges $isunknown of a concatenation.
    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            flag("dec_ready",   $isunknown(dec_ready));
            flag("dsp_valid",   $isunknown(dsp_valid));
            flag("dsp_bundle",  $isunknown(dsp_bundle));
            flag("axi_awready", $isunknown(axi_awready));
            flag("axi_wready",  $isunknown(axi_wready));
            flag("axi_arready", $isunknown(axi_arready));
            flag("axi_bvalid",  $isunknown(axi_bvalid));
            flag("axi_rvalid",  $isunknown(axi_rvalid));
            flag("axi_bresp",   $isunknown(axi_bresp));
            flag("axi_rresp",   $isunknown(axi_rresp));
            flag("axi_rdata",   $isunknown(axi_rdata));
            flag("scan_out",    $isunknown(scan_out));
        end
    end

    // ======================================================================
    // Decode, dispatch and east traffic
    // ======================================================================

    int queue_checkpoint [$];
    bit live [64];

    function automatic logic [191:0] random_bundle();
        logic [191:0] bundle;
        int           branch_slot;
        for (int i = 0; i < SLOTS; i++) begin
            bundle[32*i +: 32] = $urandom;
            bundle[32*i + 25]  = 1'b0;
        end
        branch_slot = $urandom_range(0, 2 * SLOTS - 1);
        if (branch_slot < SLOTS) begin
            bundle[32*branch_slot + 25] = 1'b1;
        end
        return bundle;
    endfunction

    function automatic int bundle_checkpoint(input logic [347:0] bundle);
        int checkpoint;
        checkpoint = -1;
        for (int i = 0; i < SLOTS; i++) begin
            if (bundle[DSP_SLOT*i + 51] && bundle[DSP_SLOT*i + 50]) begin
                checkpoint = bundle[347:342];
            end
        end
        return checkpoint;
    endfunction

    // Two passes, because Icarus cannot keep a queue in an automatic function
    function automatic int random_live();
        int count;
        int pick;
        count = 0;
        foreach (queue_checkpoint[i]) begin
            if (queue_checkpoint[i] >= 0 && live[queue_checkpoint[i]]) begin
                count++;
            end
        end
        if (count == 0) begin
            return -1;
        end
        pick = $urandom_range(0, count - 1);
        foreach (queue_checkpoint[i]) begin
            if (queue_checkpoint[i] >= 0 && live[queue_checkpoint[i]]) begin
                if (pick == 0) begin
                    return queue_checkpoint[i];
                end
                pick--;
            end
        end
        return -1;
    endfunction

    // Model of what is outstanding, kept from the port events of each edge
    task automatic track_core_edge();
        int position;
        int checkpoint;

        if (dsp_valid === 1'b1) begin
            bundles++;
            checkpoint = bundle_checkpoint(dsp_bundle);
            queue_checkpoint.push_back(checkpoint);
            if (checkpoint >= 0) begin
                live[checkpoint] = 1'b1;
            end
        end

        if (ret_valid && queue_checkpoint.size() > 0) begin
            retires++;
            checkpoint = queue_checkpoint.pop_front();
            if (checkpoint >= 0) begin
                live[checkpoint] = 1'b0;
            end
        end

        if (brs_valid) begin
            resolves++;
            live[brs_ckpt] = 1'b0;
        end

        if (rdr_valid && live[rdr_ckpt]) begin
            redirects++;
            position = -1;
            foreach (queue_checkpoint[i]) begin
                if (queue_checkpoint[i] == rdr_ckpt) begin
                    position = i;
                end
            end
            while (position >= 0 && queue_checkpoint.size() > position + 1) begin
                checkpoint = queue_checkpoint.pop_back();
                if (checkpoint >= 0) begin
                    live[checkpoint] = 1'b0;
                end
            end
            live[rdr_ckpt] = 1'b0;
        end
    endtask

    task automatic drive_core_inputs(input logic decode_taken);
        int choice;
        int checkpoint;

        // Decode holds an offered bundle until it is taken
        if (decode_taken || !dec_valid) begin
            dec_valid  = ($urandom_range(0, 3) != 0);
            dec_bundle = random_bundle();
        end

        dsp_ready = ($urandom_range(0, 7) != 0);

        // At most one east event per cycle
        ret_valid = 1'b0;
        rdr_valid = 1'b0;
        brs_valid = 1'b0;
        rdr_ckpt  = 6'd0;
        brs_ckpt  = 6'd0;
        choice    = $urandom_range(0, 39);
        if (choice < 10 && queue_checkpoint.size() > 0) begin
            ret_valid = 1'b1;
        end
        else if (choice < 12) begin
            checkpoint = random_live();
            if (checkpoint >= 0) begin
                brs_valid = 1'b1;
                brs_ckpt  = 6'(checkpoint);
            end
        end
        else if (choice < 13) begin
            checkpoint = random_live();
            if (checkpoint >= 0) begin
                rdr_valid = 1'b1;
                rdr_ckpt  = 6'(checkpoint);
            end
        end
    endtask

    // ======================================================================
    // AXI4-Lite traffic
    // ======================================================================

    function automatic logic [11:0] random_address();
        logic [11:0] address;
        address = 12'(4 * $urandom_range(0, 20));
        if ($urandom_range(0, 7) == 0) begin
            address = 12'($urandom);
        end
        return address;
    endfunction

    task automatic drive_ctl_inputs(input logic address_taken, input logic data_taken, input logic read_taken);
        // Write address and data, each held until taken
        if (address_taken || !axi_awvalid) begin
            axi_awvalid = ($urandom_range(0, 3) == 0);
            axi_awaddr  = ($urandom_range(0, 1) == 0) ? 12'h004 : random_address();
        end
        if (data_taken || !axi_wvalid) begin
            axi_wvalid = ($urandom_range(0, 3) == 0);
            axi_wdata  = $urandom;
            axi_wstrb  = 4'($urandom);
        end
        axi_bready = ($urandom_range(0, 2) != 0);

        // Read address, held until taken
        if (read_taken || !axi_arvalid) begin
            axi_arvalid = ($urandom_range(0, 2) == 0);
            axi_araddr  = random_address();
        end
        axi_rready = ($urandom_range(0, 2) != 0);
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = seed;
        void'($urandom(state));
        unknowns         = 0;
        checked_cycles   = 0;
        decode_transfers = 0;
        bundles          = 0;
        retires          = 0;
        redirects        = 0;
        resolves         = 0;
        writes           = 0;
        reads            = 0;
        checking         = 1'b0;

        // Quiet inputs
        core_rst    = 1'b0;
        ctl_rst     = 1'b0;
        dec_valid   = 1'b0;
        dec_bundle  = '0;
        dsp_ready   = 1'b1;
        ret_valid   = 1'b0;
        rdr_valid   = 1'b0;
        rdr_ckpt    = '0;
        brs_valid   = 1'b0;
        brs_ckpt    = '0;
        axi_awvalid = 1'b0;
        axi_awaddr  = '0;
        axi_wvalid  = 1'b0;
        axi_wdata   = '0;
        axi_wstrb   = '0;
        axi_bready  = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr  = '0;
        axi_rready  = 1'b0;
        scan_en     = 1'b0;
        scan_in     = '0;

        // Both resets at their minimum lengths, starting at a ctl_clk edge
        @(posedge ctl_clk);
        #0.1;
        core_rst = 1'b1;
        ctl_rst  = 1'b1;
        repeat (2) @(posedge core_clk);
        #0.1;
        core_rst = 1'b0;
        repeat (2) @(posedge core_clk);
        #0.1;
        ctl_rst = 1'b0;

        // Checks start once both registered resets have fallen
        repeat (2) @(posedge core_clk);
        #0.1;
        checking = 1'b1;

        // Random traffic through the free-list initialization and after it
        fork
            repeat (INIT_CYCLES + TRAFFIC_CYCLES) begin
                @(posedge core_clk);
                decode_taken = dec_valid && dec_ready;
                decode_transfers += (decode_taken === 1'b1);
                track_core_edge();
                #0.1;
                drive_core_inputs(decode_taken);
            end
            repeat ((INIT_CYCLES + TRAFFIC_CYCLES) / 2) begin
                @(posedge ctl_clk);
                address_taken = axi_awvalid && axi_awready;
                data_taken    = axi_wvalid && axi_wready;
                read_taken    = axi_arvalid && axi_arready;
                writes       += (axi_bvalid && axi_bready) === 1'b1;
                reads        += (axi_rvalid && axi_rready) === 1'b1;
                #0.1;
                drive_ctl_inputs(address_taken, data_taken, read_taken);
            end
        join

        $display("XCHECK traffic: %0d decode transfers, %0d bundles, %0d retires, %0d redirects, %0d resolves, %0d AXI writes, %0d AXI reads",
                 decode_transfers, bundles, retires, redirects, resolves, writes, reads);
        $display("XCHECK seed %0d, %0d cycles checked, %0d unknown samples", seed, checked_cycles, unknowns);
        if (unknowns == 0 && checked_cycles >= INIT_CYCLES + TRAFFIC_CYCLES) begin
            $display("XCHECK PASS");
        end
        else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(20.0 * CORE_HALF * (INIT_CYCLES + TRAFFIC_CYCLES));
        $display("XCHECK FAIL watchdog");
        $finish;
    end

endmodule
