`timescale 1ns/1ps
// ==========================================================================
// larkspur_ren_tb.sv  Self-checking top-level testbench
// ==========================================================================
module larkspur_ren_tb;

  import ren_model_pkg::*;

  // ========================================================================
  // Clocks and ports
  // ========================================================================
  real            period_ns = 1.25;
  logic           core_clk  = 1'b0;
  logic           ctl_clk   = 1'b0;

  logic           core_rst;
  logic           ctl_rst;
  logic           dec_valid;
  wire            dec_ready;
  logic [191:0]   dec_bundle;
  wire            dsp_valid;
  logic           dsp_ready;
  wire  [347:0]   dsp_bundle;
  logic           ret_valid;
  logic           rdr_valid;
  logic [5:0]     rdr_ckpt;
  logic           brs_valid;
  logic [5:0]     brs_ckpt;
  logic           axi_awvalid;
  wire            axi_awready;
  logic [11:0]    axi_awaddr;
  logic           axi_wvalid;
  wire            axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  wire            axi_bvalid;
  logic           axi_bready;
  wire  [1:0]     axi_bresp;
  logic           axi_arvalid;
  wire            axi_arready;
  logic [11:0]    axi_araddr;
  wire            axi_rvalid;
  logic           axi_rready;
  wire  [31:0]    axi_rdata;
  wire  [1:0]     axi_rresp;
  logic           scan_en;
  logic [15:0]    scan_in;
  wire  [15:0]    scan_out;

  larkspur_ren dut (.*);

  // ctl_clk toggles at every rising core_clk edge in the same process, so both domains
  // see their edges before any nonblocking update.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ctl_clk  = ~ctl_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ========================================================================
  // Registers and event log
  // ========================================================================
  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_FREE_TAGS        = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR            = 12'h010;
  localparam logic [11:0] ADDRESS_CYCLES           = 12'h020;
  localparam logic [11:0] ADDRESS_BUNDLES          = 12'h024;
  localparam logic [11:0] ADDRESS_OPS              = 12'h028;
  localparam logic [11:0] ADDRESS_STALL_DISPATCH   = 12'h02C;
  localparam logic [11:0] ADDRESS_STALL_INT_TAGS   = 12'h030;
  localparam logic [11:0] ADDRESS_STALL_VEC_TAGS   = 12'h034;
  localparam logic [11:0] ADDRESS_STALL_CHECKPOINT = 12'h038;
  localparam logic [11:0] ADDRESS_STALL_HISTORY    = 12'h03C;
  localparam logic [11:0] ADDRESS_STALL_RESTORE    = 12'h040;
  localparam logic [11:0] ADDRESS_REDIRECTS        = 12'h044;
  localparam logic [11:0] ADDRESS_STORE_RESTORES   = 12'h048;
  localparam logic [11:0] ADDRESS_RETIRES          = 12'h04C;

  // event kinds, logged per core edge
  localparam int COUNT_CYCLES          = 0;
  localparam int COUNT_BUNDLES         = 1;
  localparam int COUNT_OPS             = 2;
  localparam int COUNT_WAIT            = 3;
  localparam int COUNT_WAIT_DISPATCH   = 4;
  localparam int COUNT_SURE_INT        = 5;
  localparam int COUNT_SURE_VEC        = 6;
  localparam int COUNT_SURE_CHECKPOINT = 7;
  localparam int COUNT_SURE_HISTORY    = 8;
  localparam int COUNT_REDIRECTS       = 9;
  localparam int COUNT_STORE           = 10;
  localparam int COUNT_RETIRES         = 11;
  localparam int KINDS                 = 12;

  localparam int LOG                   = 131072;
  localparam int LIMIT_CYCLES          = 60000;

  byte            event_log [LOG][KINDS];
  byte            error_log [LOG];
  bit             busy_log [LOG];
  bit             ready_log [LOG];

  // Counters and ERROR see the ports through a pipeline, so an event within WINDOW
  // edges of a read, a clear or an enable change may fall on either side of it.
  localparam int WINDOW                = 6;

  // counter clears, core-domain COUNT_ENABLE changes and ERROR clears
  longint         clear_edge [$];
  longint         enable_edge [$];
  bit             enable_value [$];
  longint         error_clear_edge [$];
  logic [2:0]     error_clear_bits [$];
  bit             error_clear_sure [$];

  // core reset history
  longint         reset_first [$];
  longint         reset_end [$];
  longint         reset_init [$];

  // ========================================================================
  // Scoreboard state
  // ========================================================================
  ren_model       model;
  ren_stimulus    stimulus;
  string          test_name     = "workload";
  int             seed          = 1;
  longint         trace_from    = -1;
  longint         trace_to      = -1;
  int             errors        = 0;
  int             shadow_copies = -1;
  bit             checking      = 0;
  longint         edge_number   = 0;

  bit             core_reset_q        = 0;
  bit             core_reset_seen     = 0;
  bit             ctl_reset_q         = 0;
  bit             init_pending        = 1;
  longint         reset_last          = 0;
  bit             init_late_reported  = 0;
  bit             ingress_full        = 0;
  bit             renamed_last        = 0;
  bit             discard_last        = 0;
  longint         last_redirect_cycle = -100;

  // redirect latency
  bit             latency_armed       = 0;
  longint         latency_cycle       = 0;
  bit             latency_ok          = 0;
  bit             latency_store       = 0;
  bit             latency_clean       = 0;
  bit             latency_transferred = 0;
  int             latency_checked     = 0;
  int             latency_worst       = -1;
  int             clean_shadow_worst  = -1;
  int             clean_store_best    = 99;

  // totals
  longint         bundles_presented = 0;
  longint         ops_presented     = 0;
  longint         transfers         = 0;
  longint         redirects_done    = 0;
  longint         store_restores    = 0;
  longint         retires_done      = 0;
  longint         resolves_sent     = 0;
  longint         reads_checked     = 0;
  longint         writes_done       = 0;
  longint         reads_in_reset    = 0;
  longint         rename_discards   = 0;
  longint         writes_at_reset   = 0;

  // AXI monitor
  bit             count_enable    = 1'b1;
  bit             b_pending       = 0;
  bit             r_pending       = 0;
  bit             aw_held         = 0;
  bit             w_held          = 0;
  logic [11:0]    aw_held_address = '0;
  logic [31:0]    w_held_data     = '0;
  logic [3:0]     w_held_strobe   = '0;
  bit             r_stable_valid  = 0;
  logic [31:0]    r_stable_data   = '0;

  // expected read
  logic [11:0]    read_address     = '0;
  longint         read_edge        = 0;
  logic [31:0]    read_mask        = '0;
  logic [31:0]    read_value       = '0;
  int             read_fields      = 0;
  int             read_lsb [3];
  int             read_width [3];
  longint         read_low [3];
  longint         read_high [3];
  bit             read_init_check  = 0;
  bit             read_in_reset    = 0;
  int             read_kind        = -1;
  bit             read_learn       = 0;

  // ========================================================================
  // Fault reporting
  // ========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR test=%s cycle=%0d: %s", test_name, edge_number, message);
  endfunction

  // ========================================================================
  // Counter and ERROR expectations
  // ========================================================================
  // latest core reset clear before a read
  function automatic longint reset_clear(longint at_edge);
    longint         point = 0;
    for (int i = 0; i < reset_end.size(); i++)
      if (reset_end[i] + 1 < at_edge)
        point = reset_end[i] + 1;
    return point;
  endfunction

  // COUNT_ENABLE for an event at edge k: 0, 1, or 2 when either is allowed
  function automatic int enable_state(longint k, longint at_edge);
    bit             settled = 1'b1;
    bit             can_on  = 1'b0;
    bit             can_off = 1'b0;
    for (int i = 0; i < enable_edge.size() && enable_edge[i] <= at_edge; i++)
      if (enable_edge[i] <= k - WINDOW)
        settled = enable_value[i];
      else if (enable_edge[i] < k + WINDOW) begin
        if (enable_value[i])
          can_on = 1'b1;
        else
          can_off = 1'b1;
      end
    if (settled)
      can_on = 1'b1;
    else
      can_off = 1'b1;
    return (can_on && can_off) ? 2 : int'(can_on);
  endfunction

  // A clear at the read's own edge may or may not be seen by it.
  function automatic void counter_range(int kind, longint at_edge, output longint low, output longint high);
    longint         sure   = reset_clear(at_edge);
    longint         latest = sure;
    int             state;
    int             value;
    for (int i = 0; i < clear_edge.size(); i++) begin
      if (clear_edge[i] < at_edge && clear_edge[i] > sure)
        sure = clear_edge[i];
      if (clear_edge[i] <= at_edge && clear_edge[i] > latest)
        latest = clear_edge[i];
    end
    if (sure > latest)
      latest = sure;
    low  = 0;
    high = 0;
    for (longint k = sure + 1; k <= at_edge; k++) begin
      value = event_log[k][kind];
      if (value != 0) begin
        state = (enable_edge.size() == 0) ? 1 : enable_state(k, at_edge);
        if (state != 0)
          high += value;
        if (state == 1 && k >= latest + WINDOW && k <= at_edge - WINDOW)
          low += value;
      end
    end
  endfunction

  // events of a kind since the last sure clear, up to an edge
  function automatic longint counter_exact(int kind, longint at_edge, longint up_to);
    longint         sure  = reset_clear(at_edge);
    longint         total = 0;
    for (int i = 0; i < clear_edge.size(); i++)
      if (clear_edge[i] < at_edge && clear_edge[i] > sure)
        sure = clear_edge[i];
    for (longint k = sure + 1; k <= up_to; k++)
      total += event_log[k][kind];
    return total;
  endfunction

  // earlier edge matching a miscount
  function automatic string counter_lag(longint value);
    if (read_kind < 0)
      return "";
    for (longint k = read_edge; k >= read_edge - 3 * WINDOW && k > 0; k--)
      if (counter_exact(read_kind, read_edge, k) == value)
        return $sformatf(" (the count of events up to edge %0d)", k);
    return "";
  endfunction

  // bits that must be set and bits that may be set
  function automatic void error_range(longint at_edge, output logic [2:0] must, output logic [2:0] may);
    longint         sure;
    longint         latest;
    must = '0;
    may  = '0;
    for (int b = 0; b < 3; b++) begin
      sure   = reset_clear(at_edge);
      latest = sure;
      for (int i = 0; i < error_clear_edge.size(); i++)
        if (error_clear_bits[i][b] && error_clear_edge[i] < at_edge) begin
          if (error_clear_edge[i] > latest)
            latest = error_clear_edge[i];
          if (error_clear_sure[i] && error_clear_edge[i] > sure)
            sure = error_clear_edge[i];
        end
      for (longint k = sure + 1; k <= at_edge; k++)
        if (error_log[k][b]) begin
          may[b] = 1'b1;
          if (k >= latest + WINDOW && k <= at_edge - WINDOW)
            must[b] = 1'b1;
        end
    end
  endfunction

  // status settled
  function automatic bit quiet(longint at_edge);
    if (init_pending || core_reset_q || at_edge < 10)
      return 0;
    for (longint k = at_edge - 8; k <= at_edge; k++)
      if (busy_log[k])
        return 0;
    return 1;
  endfunction

  function automatic void add_field(int lsb, int width, longint low, longint high);
    read_lsb[read_fields]   = lsb;
    read_width[read_fields] = width;
    read_low[read_fields]   = low;
    read_high[read_fields]  = high;
    read_fields++;
  endfunction

  function automatic void add_counter(int kind);
    longint         low;
    longint         high;
    counter_range(kind, read_edge, low, high);
    read_mask = '0;
    read_kind = kind;
    add_field(0, 32, low, high);
  endfunction

  // stall counter bounds
  function automatic void add_stall(int kind);
    longint         low;
    longint         high;
    longint         wait_low;
    longint         wait_high;
    counter_range(COUNT_WAIT, read_edge, wait_low, wait_high);
    if (kind >= 0)
      counter_range(kind, read_edge, low, high);
    else
      low = 0;
    read_mask = '0;
    add_field(0, 32, low, wait_high);
  endfunction

  // Part of a read expectation is taken at the address edge. Counters and ERROR are
  // judged when the data returns, once every write up to that edge is known.
  function automatic void expect_read(logic [11:0] address, longint at_edge);
    bit             calm = quiet(at_edge);
    read_address    = address;
    read_edge       = at_edge;
    read_mask       = 32'hFFFF_FFFF;
    read_value      = '0;
    read_fields     = 0;
    read_init_check = 0;
    read_in_reset   = core_reset_seen;
    read_learn      = 0;
    read_kind       = -1;
    if (read_in_reset)
      reads_in_reset++;
    case ({address[11:2], 2'b00})
      ADDRESS_ID: begin
        if (shadow_copies < 0) begin
          read_mask  = 32'hFFFF_FF00;
          read_value = 32'h4C52_0100;
          read_learn = 1;
          add_field(0, 8, 2, 6);
        end
        else
          read_value = {16'h4C52, 8'd1, 8'(shadow_copies)};
      end
      ADDRESS_CONTROL:
        read_value = {31'b0, count_enable};
      ADDRESS_STATUS: begin
        read_mask       = 32'hFF00_80FC;
        read_init_check = 1;
        if (read_in_reset)
          read_mask = 32'hFFFF_FFFF;
        else if (calm) begin
          read_mask  = 32'hFFFF_FFFE;
          read_value = {8'b0, 8'(model.outstanding()), 1'b0, 7'(model.live_count()), 8'b0};
        end
        else begin
          add_field(8, 7, 0, 64);
          add_field(16, 8, 0, 128);
        end
      end
      ADDRESS_FREE_TAGS: begin
        read_mask = 32'hFE00_FE00;
        if (calm) begin
          read_mask  = 32'hFFFF_FFFF;
          read_value = {7'b0, 9'(model.free_count(1)), 7'b0, 9'(model.free_count(0))};
        end
        else begin
          add_field(0, 9, 0, 384);
          add_field(16, 9, 0, 384);
        end
      end
      default: read_value = '0;
    endcase
  endfunction

  // During a core reset the counters, ERROR and STATUS read their reset values.
  function automatic void complete_expectation();
    logic [2:0]     must;
    logic [2:0]     may;
    logic [11:0]    word = {read_address[11:2], 2'b00};
    if (read_in_reset && (word == ADDRESS_ERROR || (word >= ADDRESS_CYCLES && word <= ADDRESS_RETIRES))) begin
      read_mask  = 32'hFFFF_FFFF;
      read_value = '0;
      return;
    end
    case (word)
      ADDRESS_ERROR: begin
        error_range(read_edge, must, may);
        read_value = {29'b0, must};
        read_mask  = ~{29'b0, must ^ may};
      end
      ADDRESS_CYCLES:           add_counter(COUNT_CYCLES);
      ADDRESS_BUNDLES:          add_counter(COUNT_BUNDLES);
      ADDRESS_OPS:              add_counter(COUNT_OPS);
      ADDRESS_STALL_DISPATCH:   add_counter(COUNT_WAIT_DISPATCH);
      ADDRESS_STALL_INT_TAGS:   add_stall(COUNT_SURE_INT);
      ADDRESS_STALL_VEC_TAGS:   add_stall(COUNT_SURE_VEC);
      ADDRESS_STALL_CHECKPOINT: add_stall(COUNT_SURE_CHECKPOINT);
      ADDRESS_STALL_HISTORY:    add_stall(COUNT_SURE_HISTORY);
      ADDRESS_STALL_RESTORE:    add_stall(-1);
      ADDRESS_REDIRECTS:        add_counter(COUNT_REDIRECTS);
      ADDRESS_STORE_RESTORES:   add_counter(COUNT_STORE);
      ADDRESS_RETIRES:          add_counter(COUNT_RETIRES);
      default: ;
    endcase
  endfunction

  // INIT_DONE is judged when the data returns, once the initialization end is known.
  function automatic int init_expected(longint at_edge);
    int             latest = -1;
    for (int i = 0; i < reset_first.size(); i++)
      if (reset_first[i] < at_edge)
        latest = i;
    if (latest < 0)
      return 2;
    if (reset_init[latest] < 0 || at_edge <= reset_init[latest] - 1)
      return 0;
    if (at_edge >= reset_init[latest] + 2)
      return 1;
    return 2;
  endfunction

  function automatic void check_read(logic [31:0] data);
    longint         field;
    int             init;
    reads_checked++;
    complete_expectation();
    if ((data & read_mask) !== (read_value & read_mask))
      fail($sformatf("read of 0x%03h at edge %0d%0s returned 0x%08h, expected 0x%08h under mask 0x%08h",
                     read_address, read_edge, string'(read_in_reset ? " in core reset" : ""), data,
                     read_value, read_mask));
    for (int f = 0; f < read_fields; f++) begin
      field = longint'((64'(data) >> read_lsb[f]) & ((64'd1 << read_width[f]) - 1));
      if (field < read_low[f] || field > read_high[f])
        fail($sformatf("read of 0x%03h at edge %0d: bits %0d+:%0d are %0d, expected %0d to %0d%s",
                       read_address, read_edge, read_lsb[f], read_width[f], field, read_low[f],
                       read_high[f], counter_lag(field)));
    end
    if (read_init_check) begin
      init = init_expected(read_edge);
      if (init != 2 && int'(data[0]) != init)
        fail($sformatf("STATUS.INIT_DONE read at edge %0d is %0d, expected %0d", read_edge, data[0], init));
    end
    if (read_learn && shadow_copies < 0) begin
      shadow_copies = int'(data[7:0]);
      model.shadows = shadow_copies;
    end
  endfunction

  // ========================================================================
  // Write effects
  // ========================================================================
  // A write of CONTROL at the edge that samples ctl_rst never reaches the core domain.
  // Whether such a write still clears ERROR is left open.
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                      longint at_edge, bit undone);
    writes_done++;
    if (undone)
      writes_at_reset++;
    if (!strobe[0])
      return;
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: begin
        if (!undone && data[0] != count_enable) begin
          enable_edge.push_back(at_edge);
          enable_value.push_back(data[0]);
          count_enable = data[0];
        end
        if (!undone && data[1])
          clear_edge.push_back(at_edge);
      end
      ADDRESS_ERROR:
        if (data[2:0] != 3'b000) begin
          error_clear_edge.push_back(at_edge);
          error_clear_bits.push_back(data[2:0]);
          error_clear_sure.push_back(!undone);
        end
      default: ;
    endcase
  endfunction

  // ========================================================================
  // Handshakes seen by the monitor
  // ========================================================================
  bit             decode_taken  = 0;
  bit             aw_seen       = 0;
  bit             w_seen        = 0;
  bit             b_seen        = 0;
  bit             ar_seen       = 0;
  bit             r_seen        = 0;
  logic [31:0]    r_seen_data   = '0;
  bit             axi_drop_seen = 0;

  // AXI outputs in the first half of a control cycle
  logic [34:0]    axi_middle       = '0;
  bit             axi_middle_valid = 0;

  // ========================================================================
  // Monitor: outputs every cycle
  // ========================================================================
  function automatic void check_outputs();
    if (!checking)
      return;
    if (!dsp_valid && dsp_bundle != '0)
      fail("dsp_bundle is not zero while dsp_valid is low");
    if (!axi_rvalid && axi_rdata != '0)
      fail("axi_rdata is not zero while axi_rvalid is low");
    if (scan_out != '0)
      fail("scan_out is not low in functional operation");
    if ($isunknown({dec_ready, dsp_valid, dsp_bundle, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                    axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out}))
      fail("an output is unknown after reset");
    if (ctl_reset_q && (axi_awready || axi_wready || axi_arready))
      fail("an AXI ready output is high while the registered ctl_rst is high");
    if (ctl_reset_q && (axi_bvalid || axi_rvalid))
      fail("an AXI response is presented while the registered ctl_rst is high");

    // control outputs between control edges
    if (!ctl_clk) begin
      if (axi_bvalid !== b_pending || axi_rvalid !== r_pending)
        fail($sformatf("axi_bvalid is %0d and axi_rvalid is %0d between control edges, expected %0d and %0d",
                       axi_bvalid, axi_rvalid, b_pending, r_pending));
      axi_middle = {axi_awready, axi_wready, axi_arready, axi_rdata};
    end
    else if (axi_middle_valid && axi_middle !== {axi_awready, axi_wready, axi_arready, axi_rdata})
      fail("an AXI output changed between two control clock edges");
    axi_middle_valid = !ctl_clk;
  endfunction

  // ========================================================================
  // Monitor: AXI slave, at control edges
  // ========================================================================
  function automatic void monitor_axi();
    bit             b_earlier;
    bit             r_earlier;
    bit             b_done;
    bit             r_done;

    // idle until the first reset
    if (!checking) begin
      aw_held     = 0;
      w_held      = 0;
      b_pending   = 0;
      r_pending   = 0;
      ctl_reset_q = ctl_rst;
      return;
    end
    b_earlier = b_pending;
    r_earlier = r_pending;
    b_done    = axi_bvalid && axi_bready;
    r_done    = axi_rvalid && axi_rready;

    // response channels in the control cycle that ended
    if (axi_bvalid !== b_pending)
      fail($sformatf("axi_bvalid is %0d, a write response is %0s", axi_bvalid,
                     b_pending ? "pending" : "not pending"));
    if (axi_rvalid !== r_pending)
      fail($sformatf("axi_rvalid is %0d, a read response is %0s", axi_rvalid,
                     r_pending ? "pending" : "not pending"));
    if (axi_bvalid && axi_bresp != 2'b00)
      fail("axi_bresp is not OKAY");
    if (axi_rvalid && axi_rresp != 2'b00)
      fail("axi_rresp is not OKAY");
    if (axi_rvalid && r_stable_valid && axi_rdata != r_stable_data)
      fail("axi_rdata changed while the read response waited for axi_rready");
    r_stable_valid = axi_rvalid && !axi_rready;
    r_stable_data  = axi_rdata;

    // responses
    if (b_done) begin
      b_pending = 0;
      b_seen    = 1;
    end
    if (r_done) begin
      if (r_earlier)
        check_read(axi_rdata);
      r_pending   = 0;
      r_seen      = 1;
      r_seen_data = axi_rdata;
    end

    // Read expectations are taken before a write at the same edge is applied.
    if (axi_arvalid && axi_arready) begin
      if (r_earlier && !r_done)
        fail("a read address was taken while a read response was pending");
      expect_read(axi_araddr, edge_number);
      r_pending = 1;
      ar_seen   = 1;
    end
    if (axi_awvalid && axi_awready) begin
      if (b_earlier && !b_done)
        fail("a write address was taken while a write response was pending");
      aw_held         = 1;
      aw_held_address = axi_awaddr;
      aw_seen         = 1;
    end
    if (axi_wvalid && axi_wready) begin
      w_held        = 1;
      w_held_data   = axi_wdata;
      w_held_strobe = axi_wstrb;
      w_seen        = 1;
    end
    if (aw_held && w_held) begin
      apply_write(aw_held_address, w_held_data, w_held_strobe, edge_number, ctl_rst);
      aw_held   = 0;
      w_held    = 0;
      b_pending = 1;
    end

    // ctl_rst drops pending responses
    if (ctl_rst) begin
      aw_held       = 0;
      w_held        = 0;
      b_pending     = 0;
      r_pending     = 0;
      axi_drop_seen = 1;
      if (!count_enable) begin
        enable_edge.push_back(edge_number);
        enable_value.push_back(1'b1);
        count_enable = 1'b1;
      end
    end
    ctl_reset_q = ctl_rst;
  endfunction

  // ========================================================================
  // Monitor: redirect latency
  // ========================================================================
  function automatic void latency_presented(longint cycle);
    int             latency = int'(cycle - latency_cycle - 2);
    latency_armed = 0;
    if (!latency_ok)
      return;
    latency_checked++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency_clean && !latency_store && latency > clean_shadow_worst)
      clean_shadow_worst = latency;
    if (latency_clean && latency_store && latency < clean_store_best)
      clean_store_best = latency;
  endfunction

  function automatic void latency_cycle_end(longint cycle, bit transfer);
    if (!latency_armed || cycle <= latency_cycle)
      return;
    if (cycle <= latency_cycle + 5 && !dsp_ready)
      latency_ok = 0;
    if (!latency_transferred) begin
      if (!dec_valid)
        latency_ok = 0;
      if (transfer) begin
        latency_transferred = 1;
        for (int c = 0; c < 2; c++)
          if (destinations(dec_bundle, c) > model.settled_free(c, latency_cycle + 1 - SETTLE))
            latency_ok = 0;
      end
    end
    if (cycle >= latency_cycle + 7) begin
      if (latency_ok)
        fail($sformatf("redirect sampled at edge %0d: first new-path bundle not presented by cycle %0d",
                       latency_cycle + 1, latency_cycle + 7));
      latency_armed = 0;
    end
  endfunction

  // ========================================================================
  // Monitor: core domain, at every core edge
  // ========================================================================
  always @(posedge core_clk)
    monitor_edge();

  function automatic void monitor_edge();
    string          report;
    longint         cycle;
    bit             blocked;
    bit             transfer;
    bit             renamed;
    int             ops;
    int             checkpoint;
    decode_bundle_t waiting_bundle;

    edge_number++;
    cycle = edge_number - 1;
    if (edge_number >= LOG - 1) begin
      fail("run longer than the event log");
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 0; k < KINDS; k++)
      event_log[edge_number][k] = 0;
    error_log[edge_number]               = 0;
    busy_log[edge_number]                = 0;
    ready_log[cycle]                     = dsp_ready;
    event_log[edge_number][COUNT_CYCLES] = 1;

    check_outputs();
    if (edge_number >= trace_from && edge_number <= trace_to)
      $display("TRACE edge=%0d ctl=%0d rst=%0d%0d dec=%0d%0d ingress=%0d dsp=%0d%0d ret=%0d rdr=%0d:%0d brs=%0d:%0d aw=%0d%0d w=%0d%0d b=%0d%0d ar=%0d%0d r=%0d%0d pending=%0d live=%0d free=%0d/%0d out=%0d",
               edge_number, ctl_clk, core_rst, ctl_rst, dec_valid, dec_ready, ingress_full, dsp_valid, dsp_ready,
               ret_valid, rdr_valid, rdr_ckpt, brs_valid, brs_ckpt, axi_awvalid, axi_awready, axi_wvalid,
               axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready,
               model.pending.size(), model.live_count(), model.free_count(0), model.free_count(1), model.outstanding());

    // reset and initialization interval
    core_reset_seen = core_reset_q;
    blocked         = core_reset_q || init_pending;
    if (init_pending && !core_reset_q && dec_ready && reset_init.size() > 0) begin
      init_pending = 0;
      blocked      = 0;
      reset_init[reset_init.size() - 1] = cycle;
    end

    if (blocked) begin
      if (checking && dec_ready)
        fail("dec_ready is high while the registered core_rst is high");
      if (checking && dsp_valid)
        fail("dsp_valid is high during core reset or free-list initialization");
      if (checking && !core_reset_q && cycle > reset_last + 80 && !init_late_reported) begin
        fail($sformatf("dec_ready still low %0d cycles after the last edge sampling core_rst",
                       cycle - reset_last));
        init_late_reported = 1;
      end
      ingress_full           = 0;
      renamed_last           = 0;
      discard_last           = 0;
      latency_armed          = 0;
      busy_log[edge_number]  = 1;
    end
    else begin

      // dispatch
      if (dsp_valid) begin
        if (discard_last)
          fail("dsp_valid is high in the cycle after an accepted redirect");
        if (cycle >= 2 && !ready_log[cycle - 2])
          fail("bundle presented although dsp_ready was low two cycles before");
        if (!renamed_last)
          fail("bundle presented with no rename in the previous cycle");
        model.now = edge_number;
        if (!model.present(dsp_bundle, report))
          fail(report);
        ops = 0;
        for (int s = 0; s < SLOTS; s++)
          ops += dsp_bundle[57*s+51];
        event_log[edge_number][COUNT_BUNDLES] = 1;
        event_log[edge_number][COUNT_OPS]     = 8'(ops);
        busy_log[edge_number]                 = 1;
        bundles_presented++;
        ops_presented += ops;
        if (latency_armed)
          latency_presented(cycle);
      end
      else if (renamed_last && !discard_last)
        fail("bundle renamed in the previous cycle was not presented");

      // waiting cycle and sure stalls
      if (ingress_full && !dec_ready) begin
        event_log[edge_number][COUNT_WAIT] = 1;
        if (cycle >= 1 && !ready_log[cycle - 1])
          event_log[edge_number][COUNT_WAIT_DISPATCH] = 1;
        if (model.pending.size() > 0) begin
          waiting_bundle = model.pending[0];
          if (model.outstanding() >= ROWS)
            event_log[edge_number][COUNT_SURE_HISTORY] = 1;
          if (branch_slot(waiting_bundle) >= 0 && model.is_live(model.next_checkpoint))
            event_log[edge_number][COUNT_SURE_CHECKPOINT] = 1;
          if (cycle > last_redirect_cycle + 8) begin
            if (destinations(waiting_bundle, 0) > model.free_count(0))
              event_log[edge_number][COUNT_SURE_INT] = 1;
            if (destinations(waiting_bundle, 1) > model.free_count(1))
              event_log[edge_number][COUNT_SURE_VEC] = 1;
          end
        end
      end

      // decode
      transfer = dec_valid && dec_ready;
      renamed  = ingress_full && dec_ready;
      if (checking && !ingress_full && !dec_ready)
        fail("dec_ready is low with the ingress register empty");
      if (transfer) begin
        model.accept(dec_bundle);
        decode_taken = 1;
        transfers++;
      end
      if (renamed || ret_valid || rdr_valid || brs_valid)
        busy_log[edge_number] = 1;

      // retire, redirect and resolve
      model.now = edge_number;
      checkpoint = int'(rdr_ckpt);
      model.events(ret_valid, rdr_valid, int'(rdr_ckpt), brs_valid, int'(brs_ckpt), renamed);
      if (model.fault != "")
        fail(model.fault);
      error_log[edge_number] = {5'b0, model.ret_empty, model.brs_not_live, model.rdr_not_live};
      if (model.retire_done) begin
        event_log[edge_number][COUNT_RETIRES] = 1;
        retires_done++;
      end
      if (brs_valid)
        resolves_sent++;
      if (model.redirect_done && edge_number >= trace_from && edge_number <= trace_to)
        $display("TRACE redirect sampled at edge %0d to checkpoint %0d: %0s, %0d allocations after it, rename in the redirect cycle %0d",
                 edge_number, checkpoint, model.store_restore ? "store" : "shadow",
                 model.allocations - model.saved_serial[checkpoint] - 1, renamed);
      if (model.redirect_done) begin
        event_log[edge_number][COUNT_REDIRECTS] = 1;
        event_log[edge_number][COUNT_STORE]     = 8'(model.store_restore);
        redirects_done++;
        rename_discards    += renamed;
        store_restores     += model.store_restore;
        last_redirect_cycle = cycle;
        latency_armed       = 1;
        latency_cycle       = cycle;
        latency_store       = model.store_restore;
        latency_clean       = model.checkpoint_free(checkpoint, 0) >= SLOTS &&
                              model.checkpoint_free(checkpoint, 1) >= SLOTS;
        latency_ok          = dsp_ready && model.outstanding() < ROWS;
        latency_transferred = 0;
      end
      else
        latency_cycle_end(cycle, transfer);

      // ingress register
      ingress_full = model.redirect_done ? 1'b0 : ((ingress_full && !renamed) || transfer);
      renamed_last = renamed;
      discard_last = model.redirect_done;

      if (!model.check_tags(report))
        fail({"tag check:", report});
    end

    // core reset, applied after the cycle that it ends
    if (core_rst) begin
      if (!core_reset_q) begin
        reset_first.push_back(edge_number);
        reset_end.push_back(edge_number);
        reset_init.push_back(-1);
      end
      reset_end[reset_end.size() - 1] = edge_number;
      reset_last         = edge_number;
      init_pending       = 1;
      init_late_reported = 0;
      ingress_full       = 0;
      renamed_last       = 0;
      discard_last       = 0;
      latency_armed      = 0;
      busy_log[edge_number] = 1;
      model.reset();
    end
    core_reset_q = core_rst;

    if (ctl_clk)
      monitor_axi();
  endfunction

  // ========================================================================
  // Stimulus knobs
  // ========================================================================
  decode_bundle_t stream [$];
  bit             offer_active        = 0;
  bit             skip_pop            = 0;
  bit             decode_auto         = 0;
  int             decode_gap_percent  = 0;


  int             dsp_stall_percent = 0;
  bit             dsp_force_low     = 0;

  bit             retire_auto          = 0;
  int             retire_delay         = 0;
  int             retire_percent       = 100;
  int             retire_empty_percent = 0;
  bit             resolve_auto         = 0;
  int             resolve_delay        = 0;
  int             resolve_percent      = 100;
  int             redirect_percent     = 0;
  int             stray_percent        = 0;

  bit             request_retire              = 0;
  bit             request_redirect            = 0;
  int             request_redirect_checkpoint = 0;
  bit             request_resolve             = 0;
  int             request_resolve_checkpoint  = 0;

  // ========================================================================
  // Driver at the falling core edge
  // ========================================================================
  function automatic void drive_core();
    int             position;

    // decode
    if (decode_taken) begin
      decode_taken = 0;
      if (!skip_pop && stream.size() > 0)
        void'(stream.pop_front());
      offer_active = 0;
    end
    skip_pop = 0;
    if (!offer_active) begin
      if (stream.size() == 0 && decode_auto)
        stream.push_back(stimulus.random_bundle());
      offer_active = stream.size() > 0 && $urandom_range(99) >= decode_gap_percent;
    end
    dec_valid  = offer_active;
    dec_bundle = offer_active ? stream[0] : stimulus.junk192();

    // dispatch
    dsp_ready = !dsp_force_low && $urandom_range(99) >= dsp_stall_percent;

    // retire
    ret_valid = 0;
    if (request_retire) begin
      ret_valid      = 1;
      request_retire = 0;
    end
    else if (retire_auto && model.outstanding() > 0 &&
             edge_number - model.oldest_presented() >= retire_delay &&
             $urandom_range(99) < retire_percent)
      ret_valid = 1;
    else if (model.outstanding() == 0 && $urandom_range(99) < retire_empty_percent)
      ret_valid = 1;

    // redirect
    rdr_valid = 0;
    rdr_ckpt  = 6'($urandom);
    if (request_redirect) begin
      rdr_valid        = 1;
      rdr_ckpt         = 6'(request_redirect_checkpoint);
      request_redirect = 0;
    end
    else if (model.live_count() > 0 && $urandom_range(999) < redirect_percent * 10) begin
      rdr_valid = 1;
      rdr_ckpt  = 6'(model.live_by_age($urandom_range(model.live_count() - 1, 0)));
    end
    else if ($urandom_range(999) < stray_percent) begin
      position = $urandom_range(63);
      if (!model.is_live(position)) begin
        rdr_valid = 1;
        rdr_ckpt  = 6'(position);
      end
    end

    // resolve
    brs_valid = 0;
    brs_ckpt  = 6'($urandom);
    if (request_resolve) begin
      brs_valid       = 1;
      brs_ckpt        = 6'(request_resolve_checkpoint);
      request_resolve = 0;
    end
    else if (resolve_auto && model.live_count() > 0 && $urandom_range(99) < resolve_percent) begin
      position = model.live_by_age($urandom_range(99) < 70 ? 0 : $urandom_range(model.live_count() - 1, 0));
      if (edge_number - model.checkpoint_presented(position) >= resolve_delay) begin
        brs_valid = 1;
        brs_ckpt  = 6'(position);
      end
    end
    else if ($urandom_range(999) < stray_percent) begin
      position = $urandom_range(63);
      if (!model.is_live(position)) begin
        brs_valid = 1;
        brs_ckpt  = 6'(position);
      end
    end
  endfunction

  // ========================================================================
  // AXI master
  // ========================================================================
  typedef struct {
    logic [11:0]    address;
    logic [31:0]    data;
    logic [3:0]     strobe;
    int             lead;
  } write_request_t;

  write_request_t write_queue [$];
  logic [11:0]    read_queue [$];
  bit             write_busy          = 0;
  bit             write_address_done  = 0;
  bit             write_data_done     = 0;
  int             write_address_wait  = 0;
  int             write_data_wait     = 0;
  write_request_t write_current;
  bit             read_busy           = 0;
  bit             read_address_done   = 0;
  logic [11:0]    read_current        = '0;
  longint         writes_queued       = 0;
  longint         writes_finished     = 0;
  longint         reads_queued        = 0;
  longint         reads_finished      = 0;
  logic [31:0]    read_result         = '0;
  bit             bready_hold         = 0;
  bit             rready_hold         = 0;

  function automatic void drive_axi();

    // handshakes at the last control edge
    if (aw_seen)
      write_address_done = 1;
    if (w_seen)
      write_data_done = 1;
    if (b_seen) begin
      write_busy = 0;
      writes_finished++;
    end
    if (ar_seen)
      read_address_done = 1;
    if (r_seen) begin
      read_busy   = 0;
      read_result = r_seen_data;
      reads_finished++;
    end
    if (axi_drop_seen) begin
      if (write_busy && (write_address_done || write_data_done)) begin
        write_busy = 0;
        writes_finished++;
      end
      if (read_busy && read_address_done) begin
        read_busy = 0;
        reads_finished++;
      end
    end
    aw_seen       = 0;
    w_seen        = 0;
    b_seen        = 0;
    ar_seen       = 0;
    r_seen        = 0;
    axi_drop_seen = 0;

    // next requests
    if (!write_busy && write_queue.size() > 0) begin
      write_current      = write_queue.pop_front();
      write_busy         = 1;
      write_address_done = 0;
      write_data_done    = 0;
      write_address_wait = (write_current.lead < 0) ? -write_current.lead : 0;
      write_data_wait    = (write_current.lead > 0) ? write_current.lead : 0;
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_current      = read_queue.pop_front();
      read_busy         = 1;
      read_address_done = 0;
    end

    axi_awvalid = write_busy && !write_address_done && write_address_wait == 0;
    axi_wvalid  = write_busy && !write_data_done && write_data_wait == 0;
    axi_awaddr  = axi_awvalid ? write_current.address : 12'($urandom);
    axi_wdata   = axi_wvalid ? write_current.data : $urandom;
    axi_wstrb   = axi_wvalid ? write_current.strobe : 4'($urandom);
    if (write_address_wait > 0)
      write_address_wait--;
    if (write_data_wait > 0)
      write_data_wait--;
    axi_arvalid = read_busy && !read_address_done;
    axi_araddr  = axi_arvalid ? read_current : 12'($urandom);
    axi_bready  = !bready_hold;
    axi_rready  = !rready_hold;
  endfunction

  // ========================================================================
  // Test helpers
  // ========================================================================
  // The test sequence resumes after the driver has set the cycle's inputs, so it can
  // override them for the same cycle.
  event           driven;

  always @(negedge core_clk) begin
    drive_core();
    if (ctl_clk)
      drive_axi();
    if (edge_number > LIMIT_CYCLES) begin
      fail("test ran past its cycle limit");
      finish_test();
    end
    -> driven;
  end

  task automatic step(int cycles = 1);
    repeat (cycles)
      @(driven);
  endtask

  function automatic void axi_write_start(logic [11:0] address, logic [31:0] data,
                                          logic [3:0]     strobe  = 4'hF, int lead = 0);
                                          write_request_t request;
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    request.lead    = lead;
    write_queue.push_back(request);
    writes_queued++;
  endfunction

  function automatic void axi_read_start(logic [11:0] address);
    read_queue.push_back(address);
    reads_queued++;
  endfunction

  task automatic axi_wait(int limit = 400);
    int             count = 0;
    while ((writes_finished < writes_queued || reads_finished < reads_queued) && count < limit) begin
      step();
      count++;
    end
    if (count >= limit)
      fail("AXI transfers did not complete");
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int             lead = 0);
    axi_write_start(address, data, strobe, lead);
    axi_wait();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_read_start(address);
    axi_wait();
    data = read_result;
  endtask

  // control clock phase
  task automatic align_control(bit second_half);
    step();
    while (ctl_clk == second_half)
      step();
  endtask

  function automatic void decode_clear();
    stream.delete();
    skip_pop     = 1;
    offer_active = 0;
  endfunction

  function automatic void engines_off();
    decode_auto          = 0;
    decode_gap_percent   = 0;
    dsp_stall_percent    = 0;
    dsp_force_low        = 0;
    retire_auto          = 0;
    retire_empty_percent = 0;
    resolve_auto         = 0;
    redirect_percent     = 0;
    stray_percent        = 0;
  endfunction

  task automatic wait_presented(longint count, int limit = 2000);
    int             waited = 0;
    while (bundles_presented < count && waited < limit) begin
      step();
      waited++;
    end
    if (bundles_presented < count)
      fail($sformatf("%0d bundles presented after %0d cycles, %0d expected", bundles_presented, limit, count));
  endtask

  // ingress bundle that the model holds back until a retire
  function automatic bit retire_needed();
    decode_bundle_t bundle;
    if (!ingress_full || renamed_last || ret_valid || request_retire || model.pending.size() == 0 ||
        model.outstanding() == 0)
      return 0;
    bundle = model.pending[0];
    if (!retire_auto && (model.outstanding() >= ROWS || destinations(bundle, 0) > model.free_count(0) ||
                         destinations(bundle, 1) > model.free_count(1)))
      return 1;
    return !retire_auto && !resolve_auto && branch_slot(bundle) >= 0 && model.is_live(model.next_checkpoint);
  endfunction

  // Every bundle of the stream presented. With retire off, a bundle short of history rows,
  // tags or its checkpoint number is released by retiring the oldest bundle, which is
  // done only when the model shows that nothing else can release it.
  task automatic drain(int limit = 2000);
    int             waited = 0;
    while ((stream.size() > 0 || offer_active || ingress_full || renamed_last) && waited < limit) begin
      if (retire_needed())
        request_retire = 1;
      step();
      waited++;
    end
    if (waited >= limit)
      fail("decode stream did not drain");
    step(2);
  endtask

  task automatic push_and_drain(decode_bundle_t bundle);
    stream.push_back(bundle);
    drain();
  endtask

  task automatic retire_count(int count);
    repeat (count) begin
      request_retire = 1;
      step();
    end
    step(2);
  endtask

  task automatic retire_all();
    while (model.outstanding() > 0)
      retire_count(model.outstanding());
    step(10);
  endtask

  task automatic resolve_all();
    int             checkpoint;
    while (model.live_count() > 0) begin
      checkpoint = model.live_by_age(0);
      request_resolve            = 1;
      request_resolve_checkpoint = checkpoint;
      step(2);
    end
    step(2);
  endtask

  task automatic redirect_to(int checkpoint);
    request_redirect            = 1;
    request_redirect_checkpoint = checkpoint;
    step();
  endtask

  task automatic wait_quiet();
    engines_off();
    drain();
    step(12);
  endtask

  task automatic read_status_registers();
    logic [31:0]    data;
    axi_read(ADDRESS_STATUS, data);
    axi_read(ADDRESS_FREE_TAGS, data);
    axi_read(ADDRESS_ERROR, data);
  endtask

  task automatic read_counters();
    logic [31:0]    data;
    for (int a = 'h20; a <= 'h4C; a += 4)
      axi_read(12'(a), data);
  endtask

  task automatic clear_errors();
    axi_write(ADDRESS_ERROR, 32'h7);
  endtask

  // minimum core reset
  task automatic fresh_start();
    int             waited = 0;
    core_rst = 1;
    step(2);
    core_rst = 0;
    step();
    while (init_pending && waited < 120) begin
      step();
      waited++;
    end
    step(2);
  endtask

  task automatic initialize();
    logic [31:0]    data;
    engines_off();
    core_rst    = 1;
    ctl_rst     = 1;
    dec_valid   = 0;
    dec_bundle  = '0;
    dsp_ready   = 1;
    ret_valid   = 0;
    rdr_valid   = 0;
    rdr_ckpt    = '0;
    brs_valid   = 0;
    brs_ckpt    = '0;
    axi_awvalid = 0;
    axi_awaddr  = '0;
    axi_wvalid  = 0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1;
    axi_arvalid = 0;
    axi_araddr  = '0;
    axi_rready  = 1;
    scan_en     = 0;
    scan_in     = '0;
    step(6);
    core_rst = 0;
    ctl_rst  = 0;
    step(3);
    checking = 1;
    while (init_pending && edge_number < 200)
      step();
    step(2);
    axi_read(ADDRESS_ID, data);
    if (shadow_copies < 2 || shadow_copies > 6)
      fail($sformatf("ID reports %0d shadow copies, outside 2 to 6", shadow_copies));
  endtask

  function automatic void finish_test();
    $display("SUMMARY test=%s seed=%0d cycles=%0d bundles=%0d ops=%0d redirects=%0d store_restores=%0d retires=%0d resolves=%0d reads_checked=%0d writes=%0d latency_checks=%0d worst_latency=%0d errors=%0d",
             test_name, seed, edge_number, bundles_presented, ops_presented, redirects_done, store_restores,
             retires_done, resolves_sent, reads_checked, writes_done, latency_checked, latency_worst, errors);
    $display("FIGURE cycles %0d", edge_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ========================================================================
  // Test: sustained workload
  // ========================================================================
  task automatic test_workload();
    longint         start_ops;
    longint         start_cycle;
    longint         window_ops;
    longint         window_cycles;
    logic [11:0] addresses [6] = '{ADDRESS_BUNDLES, ADDRESS_OPS, ADDRESS_CYCLES, ADDRESS_RETIRES,
                                   ADDRESS_STALL_DISPATCH, ADDRESS_STATUS};

    stimulus.slot_percent    = 100;
    stimulus.dst_percent     = 100;
    stimulus.source_percent  = 70;
    stimulus.register_span   = 32;
    stimulus.vector_percent  = 50;
    stimulus.branch_percent  = 25;
    decode_auto     = 1;
    retire_auto     = 1;
    retire_delay    = 16;
    resolve_auto    = 1;
    resolve_delay   = 8;

    step(200);
    start_ops   = ops_presented;
    start_cycle = edge_number;
    for (int i = 0; i < 60; i++) begin
      axi_read_start(addresses[i % 6]);
      step(50);
    end
    window_ops    = ops_presented - start_ops;
    window_cycles = edge_number - start_cycle;

    decode_auto  = 0;
    drain();
    retire_delay = 0;
    while (model.outstanding() > 0)
      step();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
    $display("FIGURE renamed_ops_per_cycle %0.3f", real'(window_ops) / real'(window_cycles));
    $display("workload window: %0d ops in %0d cycles", window_ops, window_cycles);
  endtask

  // ========================================================================
  // Test: intra-bundle dependencies and back-to-back register use
  // ========================================================================
  task automatic test_dependency();
    decode_bundle_t bundle;
    logic [31:0]    field;
    int             target;
    bit             vector;

    retire_auto   = 1;
    retire_delay  = 6;
    resolve_auto  = 1;
    resolve_delay = 4;

    // every slot pairing
    for (int older = 0; older < SLOTS; older++)
      for (int younger = older + 1; younger < SLOTS; younger++)
        for (int field_use = 0; field_use < 4; field_use++)
          for (int same = 0; same < 2; same++) begin
            stimulus.register_span = 32;
            target        = $urandom_range(15);
            vector        = $urandom_range(1);
            for (int s = 0; s < SLOTS; s++)
              bundle[32*s +: 32] = stimulus.make_slot($urandom_range(1), 0, 1, 16 + $urandom_range(15), 1,
                                             16 + $urandom_range(15), $urandom_range(1), 16 + $urandom_range(15),
                                             0, 0);
            bundle[32*older +: 32] = stimulus.make_slot(vector, 0, 1, target, 1, target, 0, 0, 0, 0);
            field      = stimulus.make_slot(same ? vector : !vector, 0, 1, 16 + $urandom_range(15), 1,
                                   16 + $urandom_range(15), 1, 16 + $urandom_range(15), 1, 16 + $urandom_range(15));
            case (field_use)
              0: field[10:6]  = 5'(target);
              1: field[16:12] = 5'(target);
              2: field[22:18] = 5'(target);
              3: field[4:0]   = 5'(target);
            endcase
            bundle[32*younger +: 32] = field;
            stream.push_back(bundle);
          end
    drain();

    // several older writers
    for (int i = 0; i < 24; i++) begin
      target = $urandom_range(31);
      vector = $urandom_range(1);
      for (int s = 0; s < SLOTS; s++)
        bundle[32*s +: 32] = stimulus.make_slot(vector, 0, $urandom_range(3) != 0, target, 1, target,
                                       $urandom_range(1), target, 1, $urandom_range(31));
      stream.push_back(bundle);
    end
    drain();

    // back-to-back register reuse
    stimulus.register_span  = 3;
    stimulus.slot_percent   = 80;
    stimulus.dst_percent    = 80;
    stimulus.source_percent = 80;
    stimulus.branch_percent = 20;
    for (int i = 0; i < 200; i++)
      stream.push_back(stimulus.random_bundle());
    drain();
    decode_gap_percent = 30;
    dsp_stall_percent  = 20;
    for (int i = 0; i < 200; i++)
      stream.push_back(stimulus.random_bundle());
    drain();
    decode_gap_percent = 0;
    dsp_stall_percent  = 0;

    // empty bundles and junk in unused fields
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < SLOTS; s++)
        bundle[32*s +: 32] = stimulus.empty_slot();
      stream.push_back(bundle);
      stimulus.slot_percent   = 40;
      stimulus.register_span  = 32;
      stimulus.branch_percent = 50;
      stream.push_back(stimulus.random_bundle());
    end
    drain();

    engines_off();
    retire_all();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: branches and redirects
  // ========================================================================
  task automatic redirect_case(int branch_at, int younger, bit offer_in_redirect_cycle);
    int             checkpoint;

    stimulus.register_span  = 8;
    stimulus.slot_percent   = 100;
    stimulus.dst_percent    = 90;
    stimulus.branch_percent = 0;
    stream.push_back(stimulus.random_bundle());
    stream.push_back(stimulus.counted_bundle(3, 3, branch_at));
    for (int i = 0; i < younger; i++)
      stream.push_back(stimulus.counted_bundle($urandom_range(2), $urandom_range(2), $urandom_range(2)));
    stream.push_back(stimulus.random_bundle());
    drain();
    checkpoint = model.live_by_age(model.live_count() - 1 - younger);

    if (offer_in_redirect_cycle)
      stream.push_back(stimulus.random_bundle());
    redirect_to(checkpoint);
    decode_clear();
    stream.push_back(stimulus.counted_bundle($urandom_range(6), 0, -1));
    stream.push_back(stimulus.random_bundle());
    drain();
    retire_all();
  endtask

  task automatic test_branch_redirect();
    int             depths [5];
    int             checkpoint [4];
    int             oldest_checkpoint;
    int             younger_branches;
    int             branch_at;
    longint         count;
    logic [31:0]    data;
    decode_bundle_t bundle;

    // branch slot against shadow depth
    depths = '{0, 1, shadow_copies - 1, shadow_copies, shadow_copies + 2};
    for (int slot = 0; slot < SLOTS; slot++)
      for (int depth = 0; depth < 5; depth++)
        redirect_case(slot, depths[depth], (slot + depth) % 2);

    // one register written by every slot, restored from a shadow
    for (int register_class = 0; register_class < 2; register_class++)
      for (int round = 0; round < 2; round++)
        for (int r = 0; r < REGISTERS; r++) begin
          branch_at = round ? 1 + r % (SLOTS - 1) : SLOTS - 1;
          for (int s = 0; s < SLOTS; s++)
            bundle[32*s +: 32] = stimulus.make_slot(register_class, s == branch_at, 1, r, 1, r, 0, 0, 0, 0);
          push_and_drain(bundle);
          redirect_to(model.live_by_age(model.live_count() - 1));
          bundle = '0;
          bundle[31:0] = stimulus.make_slot(register_class, 0, 1, r, 1, r, 1, r, 0, 0);
          push_and_drain(bundle);
          if (model.outstanding() > 100)
            retire_all();
        end
    retire_all();

    // back-to-back redirects
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        stream.push_back(stimulus.counted_bundle(2, 2, i + round % 2));
      drain();
      for (int i = 0; i < 4; i++)
        checkpoint[i] = model.live_by_age(i);
      case (round)
        0: begin redirect_to(checkpoint[3]); redirect_to(checkpoint[2]); redirect_to(checkpoint[1]); end
        1: begin redirect_to(checkpoint[2]); redirect_to(checkpoint[2]); end
        2: begin redirect_to(checkpoint[1]); redirect_to(checkpoint[3]); redirect_to(checkpoint[0]); end
        3: begin redirect_to(checkpoint[0]); step(); redirect_to(checkpoint[0]); end
      endcase
      stream.push_back(stimulus.counted_bundle(3, 3, 1));
      drain();
      retire_all();
      resolve_all();
    end

    // redirect during streaming
    stimulus.branch_percent = 30;
    stimulus.slot_percent   = 90;
    for (int round = 0; round < 12; round++) begin
      stream.push_back(stimulus.counted_bundle(2, 2, 2));
      for (int i = 0; i < 12; i++)
        stream.push_back(stimulus.random_bundle());
      wait_presented(bundles_presented + 2 + round % 3);
      checkpoint[0] = model.live_by_age(round % 2 == 0 ? 0 : model.live_count() - 1);
      if (checkpoint[0] >= 0)
        redirect_to(checkpoint[0]);
      decode_clear();
      stream.push_back(stimulus.random_bundle());
      drain();
      retire_all();
      resolve_all();
    end

    // withdrawn stalled bundle
    stream.push_back(stimulus.counted_bundle(1, 1, 0));
    drain();
    checkpoint[0] = model.live_by_age(0);
    dsp_force_low = 1;
    for (int i = 0; i < 4; i++)
      stream.push_back(stimulus.random_bundle());
    step(8);
    request_redirect            = 1;
    request_redirect_checkpoint = checkpoint[0];
    decode_clear();
    step();
    dsp_force_low = 0;
    step(3);
    stream.push_back(stimulus.random_bundle());
    drain();
    retire_all();
    resolve_all();

    // branch discarded in the cycle of its rename, counted as an allocation
    for (int extra = 0; extra < 2; extra++) begin
      retire_all();
      resolve_all();
      push_and_drain(stimulus.counted_bundle(1, 1, 0));
      oldest_checkpoint = model.live_by_age(0);
      younger_branches  = (shadow_copies - 2 + extra > 1) ? shadow_copies - 2 + extra : 1;
      for (int i = 0; i < younger_branches; i++)
        stream.push_back(stimulus.counted_bundle(1, 1, i % 3));
      drain();
      count = rename_discards;
      stream.push_back(stimulus.counted_bundle(2, 2, 3));
      for (int waited = 0; waited < 100 && !(ingress_full && dec_ready); waited++)
        step();
      rdr_valid = 1;
      rdr_ckpt  = 6'(model.live_by_age(model.live_count() - 1));
      step();
      if (rename_discards != count + 1)
        fail("bench: the branch was not renamed in the redirect cycle");
      stream.push_back(stimulus.counted_bundle(1, 1, -1));
      drain();
      count = store_restores;
      redirect_to(oldest_checkpoint);
      stream.push_back(stimulus.counted_bundle(1, 1, -1));
      wait_quiet();
      if (store_restores != count + (younger_branches + 1 >= shadow_copies))
        fail("bench: shadow rule not applied as the test intends");
      axi_read(ADDRESS_STORE_RESTORES, data);
      axi_read(ADDRESS_REDIRECTS, data);
    end
    retire_all();
    resolve_all();

    // redirect with one history row free, then with none
    for (int spare = 1; spare >= 0; spare--) begin
      retire_all();
      resolve_all();
      for (int i = 0; i < ROWS - 1 - spare; i++)
        stream.push_back(stimulus.counted_bundle(1, 1, -1));
      stream.push_back(stimulus.counted_bundle(1, 1, 2));
      if (spare)
        stream.push_back(stimulus.counted_bundle(1, 1, -1));
      drain();
      checkpoint[0] = model.live_by_age(0);
      count         = latency_checked;
      redirect_to(checkpoint[0]);
      decode_clear();
      stream.push_back(stimulus.counted_bundle(3, 3, -1));
      if (spare) begin
        drain();
        if (latency_checked != count + 1)
          fail("bench: redirect latency with one free history row was not checked");
      end
      else begin
        count = bundles_presented;
        step(12);
        if (bundles_presented != count)
          fail("a bundle was renamed after a redirect that left all 128 history rows in use");
        retire_count(1);
        wait_presented(count + 1, 20);
      end
      retire_all();
    end

    // long run of redirects
    for (int i = 0; i < 70; i++) begin
      push_and_drain(stimulus.counted_bundle(1, 1, i % SLOTS));
      redirect_to(model.live_by_age(model.live_count() - 1));
      stream.push_back(stimulus.counted_bundle(0, 1, -1));
      if (model.outstanding() > 100)
        retire_count(60);
    end
    drain();
    retire_all();
    resolve_all();

    wait_quiet();
    read_status_registers();
    read_counters();
    clear_errors();
    axi_read(ADDRESS_ERROR, data);

    if (clean_shadow_worst < 0 || clean_store_best == 99)
      fail("no clean shadow or store restore had its latency measured");
    $display("FIGURE redirect_latency_worst %0d", latency_worst);
    $display("redirect latency: clean shadow worst %0d, clean store best %0d, %0d checked",
             clean_shadow_worst, clean_store_best, latency_checked);
  endtask

  // ========================================================================
  // Test: checkpoint limits and event races
  // ========================================================================
  // Cycles count from the redirect cycle. The older bundle, if any, is retired
  // first, so the branch bundle is the oldest when it retires. Retires after the
  // branch bundle's own find nothing outstanding.
  task automatic retire_trimmed_case(bit store, bit older, int older_cycle, int branch_cycle, int branch_at,
                                     int empty_retires = 0);
    int             checkpoint;
    retire_all();
    resolve_all();
    if (older)
      stream.push_back(stimulus.counted_bundle(2, 2, -1));
    stream.push_back(stimulus.counted_bundle(3, 3, branch_at));
    for (int i = 0; i < (store ? shadow_copies + 1 : 1); i++)
      stream.push_back(stimulus.counted_bundle(1, 1, i % SLOTS));
    drain();
    checkpoint = model.live_by_age(0);
    for (int c = (older && older_cycle < 0) ? older_cycle : 0; c <= branch_cycle + empty_retires; c++) begin
      request_redirect            = (c == 0);
      request_redirect_checkpoint = checkpoint;
      request_retire              = (c >= branch_cycle) || (older && c == older_cycle);
      step();
    end
    stream.push_back(stimulus.counted_bundle(3, 3, -1));
    drain();
    retire_all();
  endtask

  task automatic test_checkpoints();
    int             checkpoint;
    int             older;
    int             younger;
    longint         count;
    logic [31:0]    data;

    // all 64 checkpoints live
    fresh_start();
    for (int i = 0; i < CHECKPOINTS; i++)
      stream.push_back(stimulus.counted_bundle(1, 0, $urandom_range(SLOTS - 1)));
    drain();
    count = bundles_presented;
    stream.push_back(stimulus.counted_bundle(1, 1, 1));
    step(20);
    if (bundles_presented != count)
      fail("a branch was renamed with all 64 checkpoints live");
    axi_read(ADDRESS_STATUS, data);
    axi_read(ADDRESS_STALL_CHECKPOINT, data);
    request_resolve            = 1;
    request_resolve_checkpoint = 5;
    step(12);
    if (bundles_presented != count)
      fail("a branch was renamed while its checkpoint number was still live");
    request_resolve            = 1;
    request_resolve_checkpoint = 0;
    step();
    wait_presented(count + 1, 20);

    // redirect to the oldest
    redirect_to(model.live_by_age(0));
    stream.push_back(stimulus.counted_bundle(2, 2, 3));
    stream.push_back(stimulus.counted_bundle(2, 2, 0));
    drain();
    retire_all();
    resolve_all();

    // events in one cycle
    for (int row = 0; row < 5; row++) begin
      for (int i = 0; i < 3; i++)
        stream.push_back(stimulus.counted_bundle(2, 2, i * 2));
      drain();
      older      = model.live_by_age(0);
      checkpoint = model.live_by_age(1);
      younger    = model.live_by_age(2);
      request_redirect            = 1;
      request_redirect_checkpoint = checkpoint;
      request_resolve             = 1;
      case (row)
        0: request_resolve_checkpoint = checkpoint;
        1: request_resolve_checkpoint = younger;
        2: request_resolve_checkpoint = older;
        3: begin
          request_resolve = 0;
          request_retire  = 1;
        end
        4: request_resolve_checkpoint = 63 - older;
      endcase
      step();
      stream.push_back(stimulus.counted_bundle(3, 3, 2));
      drain();
      redirect_to(older);
      stream.push_back(stimulus.counted_bundle(1, 1, -1));
      drain();
      retire_all();
      resolve_all();
      wait_quiet();
      axi_read(ADDRESS_ERROR, data);
      axi_read(ADDRESS_STATUS, data);
      clear_errors();
    end

    // retire of the branch bundle around its redirect
    for (int store = 0; store < 2; store++)
      for (int branch_cycle = 0; branch_cycle < 5; branch_cycle++) begin
        retire_trimmed_case(store, 0, 0, branch_cycle, branch_cycle);
        for (int older_cycle = -2; older_cycle < branch_cycle; older_cycle++)
          retire_trimmed_case(store, 1, older_cycle, branch_cycle, (branch_cycle - older_cycle + store) % 5);
      end

    // retire with nothing outstanding during a restore
    for (int store = 0; store < 2; store++)
      for (int branch_cycle = 0; branch_cycle < 4; branch_cycle++) begin
        count = store_restores;
        retire_trimmed_case(store, 0, 0, branch_cycle, (branch_cycle + 2) % SLOTS, 2);
        if (store_restores != count + store)
          fail("bench: the redirect was not restored from the store or shadow as intended");
        wait_quiet();
        axi_read(ADDRESS_ERROR, data);
        axi_read(ADDRESS_STATUS, data);
        axi_read(ADDRESS_RETIRES, data);
        clear_errors();
      end

    // retire frees a live checkpoint
    resolve_all();
    push_and_drain(stimulus.counted_bundle(2, 2, 4));
    checkpoint = model.live_by_age(0);
    retire_count(1);
    redirect_to(checkpoint);
    request_resolve            = 1;
    request_resolve_checkpoint = checkpoint;
    step();
    wait_quiet();
    axi_read(ADDRESS_ERROR, data);
    clear_errors();

    // naming a checkpoint being renamed
    for (int kind = 0; kind < 4; kind++) begin
      retire_all();
      resolve_all();
      step(4);
      checkpoint = model.next_checkpoint;
      stream.push_back(stimulus.counted_bundle(2, 2, 1));
      for (int waited = 0; waited < 100 && !(ingress_full && dec_ready); waited++)
        step();
      if (kind >= 2)
        step();
      rdr_valid = (kind % 2 == 0);
      rdr_ckpt  = 6'(checkpoint);
      brs_valid = (kind % 2 == 1);
      brs_ckpt  = 6'(checkpoint);
      step();
      stream.push_back(stimulus.counted_bundle(1, 1, -1));
      drain();
      wait_quiet();
      axi_read(ADDRESS_ERROR, data);
      clear_errors();
    end
    retire_all();
    resolve_all();

    // retire after number reuse
    push_and_drain(stimulus.counted_bundle(1, 1, 0));
    checkpoint = model.live_by_age(0);
    request_resolve            = 1;
    request_resolve_checkpoint = checkpoint;
    step();
    resolve_auto  = 1;
    resolve_delay = 2;
    for (int i = 0; i < CHECKPOINTS - 1; i++)
      stream.push_back(stimulus.counted_bundle(0, 1, 0));
    drain();
    resolve_auto = 0;
    step(4);
    resolve_all();
    push_and_drain(stimulus.counted_bundle(0, 1, 2));
    if (!model.is_live(checkpoint))
      fail("bench: checkpoint number was not taken again");
    retire_count(1);
    redirect_to(checkpoint);
    stream.push_back(stimulus.counted_bundle(1, 1, -1));
    drain();
    retire_all();
    resolve_all();

    // ring full, retire of a branch whose number was taken again
    fresh_start();
    for (int i = 0; i < CHECKPOINTS; i++)
      stream.push_back(stimulus.counted_bundle(1, 0, 0));
    drain();
    for (int i = 0; i < 12; i++)
      stream.push_back(stimulus.counted_bundle(1, 0, 0));
    step(4);
    for (int k = 0; k < 10; k++) begin
      request_resolve            = 1;
      request_resolve_checkpoint = k;
      request_retire             = (k == 0);
      step();
      if (k > 0) begin
        step(k - 1);
        request_retire = 1;
        step();
      end
      step(10);
    end
    resolve_all();
    drain();
    retire_all();
    resolve_all();

    // ERROR set and cleared together
    wait_quiet();
    clear_errors();
    for (int attempt = 0; attempt < 4; attempt++) begin
      align_control(attempt % 2);
      axi_write_start(ADDRESS_ERROR, 32'h7);
      stray_percent = 1000;
      step(4 + attempt);
      stray_percent = 0;
      axi_wait();
      axi_read(ADDRESS_ERROR, data);
      step(attempt);
      axi_write(ADDRESS_ERROR, 32'h7);
      axi_read(ADDRESS_ERROR, data);
    end
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: dispatch back-pressure and a full history
  // ========================================================================
  task automatic test_dispatch_stall();
    longint         count;
    logic [31:0]    data;

    stimulus.slot_percent   = 100;
    stimulus.dst_percent    = 90;
    stimulus.branch_percent = 20;
    decode_auto    = 1;
    retire_auto    = 1;
    retire_delay   = 10;
    resolve_auto   = 1;
    resolve_delay  = 6;
    step(40);

    // one cycle low
    for (int i = 0; i < 6; i++) begin
      dsp_force_low = 1;
      step();
      dsp_force_low = 0;
      step(5 + i);
    end

    // longer stalls
    for (int length = 2; length < 30; length += 9) begin
      dsp_force_low = 1;
      step(length);
      dsp_force_low = 0;
      step(9);
    end

    // alternate and random stalls
    for (int i = 0; i < 20; i++) begin
      dsp_force_low = (i % 2 == 0);
      step();
    end
    dsp_force_low     = 0;
    dsp_stall_percent = 30;
    step(300);
    axi_read(ADDRESS_STALL_DISPATCH, data);
    dsp_stall_percent = 60;
    step(200);
    dsp_stall_percent = 0;
    axi_read(ADDRESS_STALL_DISPATCH, data);

    // all 128 history rows in use
    decode_auto = 0;
    drain();
    engines_off();
    retire_all();
    resolve_all();
    count = bundles_presented;
    stimulus.slot_percent   = 50;
    stimulus.branch_percent = 0;
    for (int i = 0; i < ROWS + 2; i++)
      stream.push_back(stimulus.random_bundle());
    wait_presented(count + ROWS);
    step(20);
    if (bundles_presented != count + ROWS)
      fail("a bundle was renamed with all 128 history rows in use");
    axi_read(ADDRESS_STATUS, data);
    axi_read(ADDRESS_STALL_HISTORY, data);
    retire_count(1);
    wait_presented(count + ROWS + 1, 20);
    retire_count(1);
    drain();
    retire_all();

    // retire with nothing outstanding
    wait_quiet();
    request_retire = 1;
    step(3);
    axi_read(ADDRESS_ERROR, data);
    clear_errors();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: free list limits and head tags
  // ========================================================================
  // bundle with destinations of one class only
  function automatic decode_bundle_t class_bundle(int register_class, int count, int branch_at);
    return register_class ? stimulus.counted_bundle(0, count, branch_at)
                          : stimulus.counted_bundle(count, 0, branch_at);
  endfunction

  task automatic drain_class_to(int register_class, int target);
    int             need;
    drain();
    need = model.free_count(register_class) - target;
    while (need >= SLOTS) begin
      stream.push_back(class_bundle(register_class, SLOTS, -1));
      need -= SLOTS;
    end
    if (need > 0)
      stream.push_back(class_bundle(register_class, need, -1));
    drain();
  endtask

  task automatic head_tags_case(int register_class, int free_at_branch, int younger, bit uses_last);
    int             checkpoint;
    int             branch_own;

    fresh_start();
    branch_own = uses_last ? free_at_branch : 0;
    drain_class_to(register_class, free_at_branch);
    if (register_class == 0)
      push_and_drain(stimulus.counted_bundle(branch_own, 1, branch_own > 0 ? branch_own - 1 : 0));
    else
      push_and_drain(stimulus.counted_bundle(1, branch_own, branch_own));
    for (int i = 0; i < younger; i++)
      stream.push_back(class_bundle(!register_class, 2, i % 2));
    drain();
    checkpoint = model.live_by_age(0);

    // refill by retire
    retire_count(model.outstanding() - 1 - younger);
    step(12);
    decode_clear();
    redirect_to(checkpoint);
    stream.push_back(class_bundle(register_class, SLOTS, -1));
    stream.push_back(class_bundle(register_class, SLOTS, -1));
    drain();
    retire_all();
    resolve_all();
  endtask

  task automatic test_free_list();
    longint         count;
    logic [31:0]    data;

    // empty list, pushes into head row
    fresh_start();
    for (int i = 0; i < 10; i++)
      stream.push_back(stimulus.counted_bundle(1, 2, -1));
    drain_class_to(0, 0);
    wait_quiet();
    read_status_registers();
    count = bundles_presented;
    stream.push_back(stimulus.counted_bundle(2, 0, -1));
    step(15);
    if (bundles_presented != count)
      fail("a bundle was renamed from an empty integer free list");
    axi_read(ADDRESS_STALL_INT_TAGS, data);
    retire_count(1);
    step(10);
    retire_count(1);
    wait_presented(count + 1, 30);
    stream.push_back(stimulus.counted_bundle(1, 0, -1));
    retire_count(1);
    wait_presented(count + 2, 30);

    // push and pop each cycle
    for (int i = 0; i < 6; i++)
      stream.push_back(stimulus.counted_bundle(1, 0, -1));
    for (int i = 0; i < 6; i++) begin
      request_retire = 1;
      step();
    end
    drain();

    // pushes landing just ahead of the head, at many fill levels
    for (int level = 0; level < 18; level++) begin
      drain_class_to(0, level);
      retire_auto    = 1;
      retire_delay   = level % 4;
      retire_percent = 100;
      for (int i = 0; i < 24; i++)
        stream.push_back(class_bundle(0, 1 + (level + i) % SLOTS, -1));
      drain();
      retire_auto = 0;
    end
    retire_all();

    // nearly empty: six needed, fewer free
    stream.push_back(stimulus.counted_bundle(SLOTS, 0, -1));
    step(10);
    retire_count(2);
    drain();

    // both lists empty, then full
    stream.push_back(stimulus.counted_bundle(0, SLOTS, -1));
    while (model.free_count(1) >= SLOTS)
      push_and_drain(stimulus.counted_bundle(0, SLOTS, -1));
    wait_quiet();
    read_status_registers();
    axi_read(ADDRESS_STALL_VEC_TAGS, data);
    retire_all();
    wait_quiet();
    read_status_registers();

    // checkpoints short of head tags, then last free tags with the head in mid-row
    for (int register_class = 0; register_class < 2; register_class++) begin
      head_tags_case(register_class, 3, 0, 0);
      head_tags_case(register_class, 3, shadow_copies, 0);
      head_tags_case(register_class, 1, 1, 0);
      head_tags_case(register_class, 5, 0, 0);
      head_tags_case(register_class, 4, (shadow_copies + 1 > 5) ? shadow_copies + 1 : 5, 1);
      head_tags_case(register_class, 2, (shadow_copies + 1 > 5) ? shadow_copies + 1 : 5, 1);
    end

    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: resets in traffic
  // ========================================================================
  function automatic void random_traffic();
    stimulus.slot_percent         = 80;
    stimulus.dst_percent          = 80;
    stimulus.source_percent       = 70;
    stimulus.register_span        = 12;
    stimulus.vector_percent       = 40;
    stimulus.branch_percent       = 30;
    decode_auto          = 1;
    decode_gap_percent   = 10;
    dsp_stall_percent    = 10;
    retire_auto          = 1;
    retire_delay         = 8;
    retire_percent       = 60;
    retire_empty_percent = 5;
    resolve_auto         = 1;
    resolve_delay        = 6;
    resolve_percent      = 20;
    redirect_percent     = 3;
    stray_percent        = 5;
  endfunction

  task automatic core_reset_pulse(int length, bit at_control_edge);
    align_control(!at_control_edge);
    axi_read_start(ADDRESS_BUNDLES);
    axi_write_start(ADDRESS_CONTROL, 32'h1);
    core_rst = 1;
    step(length);
    core_rst = 0;
    axi_read_start(ADDRESS_RETIRES);
    axi_write_start(ADDRESS_ERROR, 32'h0);
    step(120);
    axi_wait();
  endtask

  task automatic ctl_reset_pulse(int control_cycles, bit hold_responses);
    logic [31:0]    data;
    axi_write(ADDRESS_CONTROL, 32'h0);
    axi_read(ADDRESS_CONTROL, data);
    align_control(0);
    bready_hold = hold_responses;
    rready_hold = hold_responses;
    axi_write_start(ADDRESS_ERROR, 32'h0);
    axi_read_start(ADDRESS_OPS);
    axi_read_start(ADDRESS_ID);
    step(6);
    ctl_rst = 1;
    axi_read_start(ADDRESS_RETIRES);
    axi_write_start(ADDRESS_CONTROL, 32'h1);
    step(2 * control_cycles);
    ctl_rst     = 0;
    bready_hold = 0;
    rready_hold = 0;
    axi_read_start(ADDRESS_CONTROL);
    axi_write_start(ADDRESS_ERROR, 32'h0);
    axi_wait();
    axi_read(ADDRESS_CONTROL, data);
  endtask

  // ctl_rst sampled high at the edge that completes a write
  task automatic ctl_reset_at_write(logic [11:0] address, logic [31:0] data, int lead);
    longint         earlier = writes_at_reset;
    logic [31:0]    value;
    axi_wait();
    align_control(1);
    axi_write_start(address, data, 4'hF, lead);
    step(2 + 2 * (lead < 0 ? -lead : lead));
    ctl_rst = 1;
    step(4);
    ctl_rst = 0;
    axi_wait();
    if (writes_at_reset == earlier)
      fail("bench: no write completed at the edge that sampled ctl_rst");
    step(4);
    axi_read(ADDRESS_CONTROL, value);
    axi_read(ADDRESS_ERROR, value);
    step(10);
    axi_read(ADDRESS_BUNDLES, value);
    axi_read(ADDRESS_CYCLES, value);
  endtask

  task automatic test_reset_traffic();
    logic [31:0]    data;
    longint         count;
    int             checkpoint;
    logic [11:0]    reset_reads [6] = '{ADDRESS_CYCLES, ADDRESS_ERROR, ADDRESS_STATUS, ADDRESS_OPS,
                                        ADDRESS_RETIRES, ADDRESS_REDIRECTS};

    random_traffic();
    step(300);

    // core_rst alone, minimum length
    core_reset_pulse(2, 1);
    step(200);
    core_reset_pulse(2, 0);
    step(150);

    // a pending read response survives core_rst alone
    align_control(0);
    rready_hold = 1;
    axi_read_start(ADDRESS_CYCLES);
    step(6);
    core_rst = 1;
    step(3);
    core_rst = 0;
    step(6);
    rready_hold = 0;
    axi_wait();
    step(120);

    // ctl_rst alone
    ctl_reset_pulse(2, 1);
    step(100);
    ctl_reset_pulse(2, 0);
    step(100);
    ctl_reset_pulse(5, 1);
    step(100);

    // writes completing at the edge that samples ctl_rst
    ctl_reset_at_write(ADDRESS_CONTROL, 32'h0, 0);
    ctl_reset_at_write(ADDRESS_CONTROL, 32'h0, 1);
    ctl_reset_at_write(ADDRESS_CONTROL, 32'h2, -1);
    ctl_reset_at_write(ADDRESS_ERROR, 32'h7, 0);
    axi_write(ADDRESS_CONTROL, 32'h0);
    ctl_reset_at_write(ADDRESS_CONTROL, 32'h0, 0);
    step(50);

    // AXI slave through a long core reset
    count = reads_in_reset;
    align_control(1);
    core_rst = 1;
    axi_write_start(ADDRESS_ERROR, 32'h7);
    foreach (reset_reads[i])
      axi_read_start(reset_reads[i]);
    axi_write_start(ADDRESS_CONTROL, 32'h1);
    step(24);
    core_rst = 0;
    axi_wait();
    $display("read addresses taken in a 24-cycle core reset: %0d", reads_in_reset - count);
    if (reads_in_reset == count)
      fail("no read address was taken during a 24-cycle core reset");
    step(120);
    read_status_registers();

    // both resets together
    align_control(0);
    axi_read_start(ADDRESS_OPS);
    core_rst = 1;
    ctl_rst  = 1;
    step(2);
    core_rst = 0;
    step(2);
    ctl_rst  = 0;
    axi_read_start(ADDRESS_STATUS);
    axi_write_start(ADDRESS_CONTROL, 32'h1);
    step(120);
    axi_wait();
    step(100);
    align_control(1);
    core_rst = 1;
    ctl_rst  = 1;
    step(9);
    core_rst = 0;
    ctl_rst  = 0;
    step(150);

    // events during initialization
    engines_off();
    core_rst = 1;
    step(2);
    core_rst = 0;
    for (int waited = 0; waited < 120 && !dec_ready; waited++) begin
      ret_valid = 1;
      rdr_valid = 1;
      rdr_ckpt  = 6'($urandom);
      brs_valid = 1;
      brs_ckpt  = 6'($urandom);
      step();
    end
    ret_valid = 0;
    rdr_valid = 0;
    brs_valid = 0;
    step(12);
    axi_read(ADDRESS_ERROR, data);
    axi_read(ADDRESS_STATUS, data);

    // core_rst while a redirect is restored from the store
    for (int offset = 0; offset < 6; offset++) begin
      push_and_drain(stimulus.counted_bundle(2, 2, 1));
      checkpoint = model.live_by_age(model.live_count() - 1);
      for (int i = 0; i <= shadow_copies; i++)
        stream.push_back(stimulus.counted_bundle(1, 1, i % SLOTS));
      drain();
      count = store_restores;
      redirect_to(checkpoint);
      step(offset);
      core_rst = 1;
      step(2);
      core_rst = 0;
      step(100);
      if (store_restores != count + 1)
        fail("bench: the redirect was not restored from the store");
      axi_read(ADDRESS_STORE_RESTORES, data);
      axi_read(ADDRESS_REDIRECTS, data);
      read_status_registers();
      push_and_drain(stimulus.counted_bundle(2, 2, 2));
      axi_read(ADDRESS_STATUS, data);

      // first redirect after the reset, from a shadow
      count = store_restores;
      redirect_to(model.live_by_age(model.live_count() - 1));
      stream.push_back(stimulus.counted_bundle(1, 1, -1));
      drain();
      step(10);
      if (store_restores != count)
        fail("bench: the redirect after the reset was not restored from a shadow");
      axi_read(ADDRESS_STORE_RESTORES, data);
    end

    // random start states
    for (int i = 0; i < 4; i++) begin
      random_traffic();
      step(150 + $urandom_range(200));
      core_rst = 1;
      if (i % 2)
        ctl_rst = 1;
      step(2 + $urandom_range(4));
      core_rst = 0;
      ctl_rst  = 0;
      step(120);
      read_counters();
    end

    random_traffic();
    step(200);
    wait_quiet();
    retire_all();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: resets across a clock crossing
  // ========================================================================
  task automatic test_reset_crossing();
    logic [31:0]    data;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        random_traffic();
        redirect_percent = 0;
        step(40);
        align_control(0);
        axi_write_start(ADDRESS_CONTROL, 32'h3, 4'h1, offset % 3 - 1);
        axi_read_start(ADDRESS_BUNDLES);
        step(offset);
        if (kind != 1)
          core_rst = 1;
        if (kind != 0)
          ctl_rst = 1;
        step(2);
        core_rst = 0;
        step(2);
        ctl_rst = 0;
        axi_wait();
        step(100);
        axi_read(ADDRESS_BUNDLES, data);
        axi_read(ADDRESS_CYCLES, data);
        axi_read(ADDRESS_CONTROL, data);
        axi_read(ADDRESS_ERROR, data);
      end
    wait_quiet();
    retire_all();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: registers through AXI4-Lite
  // ========================================================================
  task automatic test_registers();
    logic [31:0]    data;
    logic [31:0]    first;
    logic [11:0]    unused [8]  = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0]    held [6]    = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_ERROR, ADDRESS_CYCLES, 12'h018, 12'h804};

    // every register
    for (int a = 0; a <= 'h4C; a += 4)
      axi_read(12'(a), data);
    axi_read(12'h003, data);
    axi_read(12'h00A, data);
    foreach (unused[i])
      axi_read(unused[i], data);

    // ignored writes
    for (int a = 0; a <= 'h4C; a += 4)
      if (a != 'h04 && a != 'h10)
        axi_write(12'(a), 32'hFFFF_FFFF);
    foreach (unused[i]) begin
      axi_write(unused[i], 32'hFFFF_FFFF);
      axi_read(unused[i], data);
    end
    for (int a = 0; a <= 'h4C; a += 4)
      axi_read(12'(a), data);

    // counters read as they count
    random_traffic();
    redirect_percent = 4;
    for (int i = 0; i < 40; i++) begin
      axi_read_start(12'('h20 + 4 * (i % 12)));
      step(3 + i % 5);
    end
    axi_wait();

    // CONTROL fields and strobes
    axi_write(ADDRESS_CONTROL, 32'h0, 4'hE);
    axi_read(ADDRESS_CONTROL, data);
    axi_write(ADDRESS_CONTROL, 32'h0, 4'h0);
    axi_read(ADDRESS_CONTROL, data);
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFC, 4'hF);
    step(30);
    axi_read(ADDRESS_BUNDLES, first);
    step(30);
    axi_read(ADDRESS_BUNDLES, data);
    if (data != first)
      fail("BUNDLES counted while COUNT_ENABLE was low");
    axi_read(ADDRESS_CYCLES, first);
    step(10);
    axi_read(ADDRESS_CYCLES, data);
    if (data != first)
      fail("CYCLES counted while COUNT_ENABLE was low");
    axi_write(ADDRESS_CONTROL, 32'h1);
    step(30);
    read_counters();
    align_control(0);
    axi_write_start(ADDRESS_CONTROL, 32'h0);
    axi_read_start(ADDRESS_CONTROL);
    axi_wait();
    axi_write(ADDRESS_CONTROL, 32'h3);
    axi_read(ADDRESS_CONTROL, data);
    read_counters();
    step(50);
    read_counters();

    // quiet COUNT_CLEAR
    engines_off();
    drain();
    step(12);
    axi_write(ADDRESS_CONTROL, 32'h3);
    step(10);
    read_counters();
    random_traffic();
    step(100);
    read_counters();

    // channel order and held responses
    for (int lead = -3; lead <= 3; lead++) begin
      axi_write(ADDRESS_CONTROL, 32'(lead & 1) ^ 32'h1, 4'h1, lead);
      axi_read(ADDRESS_CONTROL, data);
    end
    bready_hold = 1;
    rready_hold = 1;
    axi_write_start(ADDRESS_CONTROL, 32'h1);
    axi_read_start(ADDRESS_BUNDLES);
    axi_read_start(ADDRESS_OPS);
    step(20);
    bready_hold = 0;
    step(6);
    rready_hold = 0;
    axi_wait();

    // write address held for later data, other registers
    for (int lead = 1; lead <= 3; lead += 2)
      foreach (held[i]) begin
        axi_write(held[i], 32'h0, 4'hF, lead);
        axi_read(ADDRESS_CONTROL, data);
      end

    // ERROR set, cleared and strobed
    stray_percent        = 200;
    retire_empty_percent = 50;
    step(200);
    wait_quiet();
    axi_read(ADDRESS_ERROR, data);
    axi_write(ADDRESS_ERROR, 32'h7, 4'h0);
    axi_read(ADDRESS_ERROR, data);
    axi_write(ADDRESS_ERROR, 32'h1);
    axi_read(ADDRESS_ERROR, data);
    axi_write(ADDRESS_ERROR, 32'h6);
    axi_read(ADDRESS_ERROR, data);

    // write and read of ERROR at one edge
    request_retire = 1;
    step(4);
    align_control(0);
    axi_write_start(ADDRESS_ERROR, 32'h7);
    axi_read_start(ADDRESS_ERROR);
    axi_wait();
    axi_read(ADDRESS_ERROR, data);

    // counter totals
    random_traffic();
    redirect_percent = 6;
    step(600);
    wait_quiet();
    retire_all();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Test: random traffic
  // ========================================================================
  task automatic test_random();
    for (int phase = 0; phase < 6; phase++) begin
      stimulus.slot_percent         = $urandom_range(100, 30);
      stimulus.dst_percent          = $urandom_range(100, 30);
      stimulus.source_percent       = $urandom_range(100, 0);
      stimulus.register_span        = $urandom_range(32, 2);
      stimulus.vector_percent       = $urandom_range(100, 0);
      stimulus.branch_percent       = $urandom_range(70, 0);
      decode_auto          = 1;
      decode_gap_percent   = $urandom_range(40, 0);
      dsp_stall_percent    = $urandom_range(40, 0);
      retire_auto          = 1;
      retire_delay         = $urandom_range(40, 0);
      retire_percent       = $urandom_range(100, 20);
      retire_empty_percent = $urandom_range(3, 0);
      resolve_auto         = 1;
      resolve_delay        = $urandom_range(30, 0);
      resolve_percent      = $urandom_range(80, 5);
      redirect_percent     = $urandom_range(10, 0);
      stray_percent        = $urandom_range(20, 0);
      for (int i = 0; i < 25; i++) begin
        axi_read_start(12'(4 * $urandom_range(19, 0)));
        step(20);
      end
    end
    wait_quiet();
    retire_all();
    resolve_all();
    wait_quiet();
    read_status_registers();
    read_counters();
  endtask

  // ========================================================================
  // Run selection
  // ========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    model    = new(4);
    stimulus = new();
    initialize();
    case (test_name)
      "workload":        test_workload();
      "dependency":      test_dependency();
      "branch_redirect": test_branch_redirect();
      "checkpoints":     test_checkpoints();
      "dispatch_stall":  test_dispatch_stall();
      "free_list":       test_free_list();
      "reset_traffic":   test_reset_traffic();
      "reset_crossing":  test_reset_crossing();
      "registers":       test_registers();
      "random":          test_random();
      default:           fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog: simulation time limit reached");
    finish_test();
  end

endmodule
