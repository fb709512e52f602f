// ==========================================================================
// scan_shift_tb.sv  Scan shift of the gate-level netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ======================================================================
    // Settings
    // ======================================================================

    localparam int  CHAINS     = 16;
    localparam int  MAX_CYCLES = 8192;
    localparam int  EXTRA      = 32;
    localparam real SCAN_HALF  = 5.0;

    int  seed;
    int  cycles;
    int  longest;
    int  failures;
    int  length     [CHAINS];
    int  inversions [CHAINS];
    int  compared   [CHAINS];
    int  mismatches [CHAINS];
    bit  loaded     [CHAINS];
    bit  pattern    [CHAINS][MAX_CYCLES];

    // ======================================================================
    // Scan clock on both clock ports
    // ======================================================================

    logic scan_clk;

    initial begin
        scan_clk = 1'b0;
        forever begin
            #(SCAN_HALF);
            scan_clk = ~scan_clk;
        end
    end

    // ======================================================================
    // Design
    // ======================================================================

    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs are held low, since a shift never reads them
    larkspur_ren dut (
        .core_clk    (scan_clk),
        .core_rst    (1'b0),
        .ctl_clk     (scan_clk),
        .ctl_rst     (1'b0),
        .dec_valid   (1'b0),
        .dec_bundle  (192'd0),
        .dsp_ready   (1'b0),
        .ret_valid   (1'b0),
        .rdr_valid   (1'b0),
        .rdr_ckpt    (6'd0),
        .brs_valid   (1'b0),
        .brs_ckpt    (6'd0),
        .axi_awvalid (1'b0),
        .axi_awaddr  (12'd0),
        .axi_wvalid  (1'b0),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bready  (1'b0),
        .axi_arvalid (1'b0),
        .axi_araddr  (12'd0),
        .axi_rready  (1'b0),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ======================================================================
    // Chain description
    // ======================================================================

    // One line per chain: index, flops, inverting stages from scan_in to
    // scan_out (every SDFH stage inverts, as it has QN only)
    task automatic read_chains(input string path);
        int file;
        int chain;
        int flops;
        int stages;
        int count;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: chain file %s not found", path);
            $finish;
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%d %d %d\n", chain, flops, stages);
            if (count != 3 || chain < 0 || chain >= CHAINS || flops < 1 || flops + EXTRA > MAX_CYCLES / 2) begin
                $display("SCAN SHIFT FAIL: unreadable line in %s", path);
                $finish;
            end
            length[chain]     = flops;
            inversions[chain] = stages;
            loaded[chain]     = 1'b1;
        end
        $fclose(file);

        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!loaded[k]) begin
                $display("SCAN SHIFT FAIL: chain %0d missing from %s", k, path);
                $finish;
            end
            longest = (length[k] > longest) ? length[k] : longest;
        end
    endtask

    // ======================================================================
    // Shift
    // ======================================================================

    // A bit driven before rising edge n leaves the last flop of a chain of
    // length L after edge n + L - 1, so it is sampled at the falling edge
    // L cycles after it was driven.
    initial begin
        string path;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN SHIFT FAIL: no +chains file");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_chains(path);
        cycles = 2 * longest + EXTRA;

        scan_en = 1'b1;
        scan_in = '0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle > 0) begin
                @(negedge scan_clk);
            end

            // Compare
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    compared[k]++;
                    if (scan_out[k] !== (pattern[k][cycle - length[k]] ^ inversions[k][0])) begin
                        mismatches[k]++;
                    end
                end
            end

            // Drive
            for (int k = 0; k < CHAINS; k++) begin
                pattern[k][cycle] = $random(seed);
                scan_in[k]        = pattern[k][cycle];
            end
        end

        // Report
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %2d  flops %5d  inversions %5d  compared %5d  mismatches %5d",
                     k, length[k], inversions[k], compared[k], mismatches[k]);
            if (mismatches[k] != 0 || compared[k] < length[k]) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
