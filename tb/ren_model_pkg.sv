// ==========================================================================
// ren_model_pkg.sv  Transaction-level reference model of the rename unit
// ==========================================================================
package ren_model_pkg;

  // ========================================================================
  // Sizes and bundle types
  // ========================================================================
  localparam int SLOTS       = 6;
  localparam int REGISTERS   = 32;
  localparam int TAGS        = 384;
  localparam int CHECKPOINTS = 64;
  localparam int ROWS        = 128;
  localparam int RING        = 256;
  localparam int SETTLE      = 8;

  typedef logic [191:0] decode_bundle_t;
  typedef logic [347:0] dispatch_bundle_t;

  // ========================================================================
  // Decode bundle helpers
  // ========================================================================
  function automatic logic [31:0] decode_slot(decode_bundle_t bundle, int slot);
    return bundle[32*slot +: 32];
  endfunction

  // lowest valid slot with the branch bit, or -1
  function automatic int branch_slot(decode_bundle_t bundle);
    logic [31:0] field;
    for (int s = 0; s < SLOTS; s++) begin
      field = bundle[32*s +: 32];
      if (field[26] && field[25])
        return s;
    end
    return -1;
  endfunction

  function automatic int destinations(decode_bundle_t bundle, int register_class);
    logic [31:0] field;
    int          count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      field = bundle[32*s +: 32];
      if (field[26] && field[5] && int'(field[24]) == register_class)
        count++;
    end
    return count;
  endfunction

  function automatic int valid_slots(decode_bundle_t bundle);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (bundle[32*s+26])
        count++;
    return count;
  endfunction

  // ========================================================================
  // Dispatch bundle field names
  // ========================================================================
  function automatic string describe_difference(dispatch_bundle_t expected, dispatch_bundle_t seen);
    string text = "";
    int    lsb [13] = '{0, 9, 10, 19, 28, 29, 38, 39, 48, 49, 50, 51, 52};
    int    width [13] = '{9, 1, 9, 9, 1, 9, 1, 9, 1, 1, 1, 1, 5};
    string name [13] = '{"dst_tag", "dst_valid", "old_tag", "src0_tag", "src0_valid", "src1_tag",
                         "src1_valid", "src2_tag", "src2_valid", "class", "branch", "slot_valid", "info"};
    logic [8:0] a;
    logic [8:0] b;

    for (int s = 0; s < SLOTS; s++) begin
      for (int f = 0; f < 13; f++) begin
        a = '0;
        b = '0;
        for (int i = 0; i < width[f]; i++) begin
          a[i] = expected[57*s + lsb[f] + i];
          b[i] = seen[57*s + lsb[f] + i];
        end
        if (a !== b)
          text = {text, $sformatf(" slot %0d %s expected %0d seen %0d;", s, name[f], a, b)};
      end
    end
    if (expected[347:342] !== seen[347:342])
      text = {text, $sformatf(" checkpoint expected %0d seen %0d;", expected[347:342], seen[347:342])};
    return text;
  endfunction

  // ========================================================================
  // Reference model
  // ========================================================================
  class ren_model;

    int             shadows;
    longint         now;

    // maps and free lists
    logic [8:0]     map          [2][REGISTERS];
    logic [8:0]     list         [2][TAGS];
    longint         pushed_at    [2][TAGS];
    longint         head         [2];
    longint         tail         [2];

    // checkpoints
    bit             live         [CHECKPOINTS];
    int             next_checkpoint;
    longint         allocations;
    logic [8:0]     saved_map    [CHECKPOINTS][2][REGISTERS];
    longint         saved_head   [CHECKPOINTS][2];
    longint         saved_bundle [CHECKPOINTS];
    longint         saved_serial [CHECKPOINTS];
    int             saved_slot   [CHECKPOINTS];
    int             saved_free   [CHECKPOINTS][2];

    // outstanding bundles, oldest first
    longint         oldest;
    longint         youngest;
    logic [31:0]    row_field      [RING][SLOTS];
    logic [8:0]     row_old        [RING][SLOTS];
    int             row_keep       [RING];
    int             row_checkpoint [RING];
    longint         row_presented  [RING];

    // bundles transferred at decode and not yet presented
    decode_bundle_t pending [$];

    // outcome of the last events call
    bit             redirect_done;
    bit             store_restore;
    bit             retire_done;
    bit             rdr_not_live;
    bit             brs_not_live;
    bit             ret_empty;
    string          fault;

    function new(int shadow_copies = 4);
      shadows = shadow_copies;
      now     = 0;
      reset();
    endfunction

    // ----------------------------------------------------------------------
    // Reset state
    // ----------------------------------------------------------------------
    function void reset();
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < REGISTERS; r++)
          map[c][r] = 9'(r);
        for (int p = 0; p < TAGS; p++) begin
          list[c][p]      = (p < TAGS - REGISTERS) ? 9'(p + REGISTERS) : 9'(0);
          pushed_at[c][p] = -1000;
        end
        head[c] = 0;
        tail[c] = TAGS - REGISTERS;
      end
      for (int k = 0; k < CHECKPOINTS; k++)
        live[k] = 0;
      next_checkpoint = 0;
      allocations     = 0;
      oldest          = 0;
      youngest        = 0;
      pending.delete();
      fault = "";
    endfunction

    // ----------------------------------------------------------------------
    // Queries
    // ----------------------------------------------------------------------
    function int outstanding();
      return int'(youngest - oldest);
    endfunction

    function int free_count(int register_class);
      return int'(tail[register_class] - head[register_class]);
    endfunction

    // free tags pushed at or before a given edge
    function int settled_free(int register_class, longint pushed_by);
      int count = 0;
      for (longint p = head[register_class]; p < tail[register_class]; p++)
        if (pushed_at[register_class][p % TAGS] <= pushed_by)
          count++;
      return count;
    endfunction

    function int live_count();
      int count = 0;
      for (int k = 0; k < CHECKPOINTS; k++)
        count += live[k];
      return count;
    endfunction

    function bit is_live(int checkpoint);
      return live[checkpoint];
    endfunction

    function bit is_shadow(int checkpoint);
      return (allocations - saved_serial[checkpoint] - 1) < shadows;
    endfunction

    function longint checkpoint_presented(int checkpoint);
      return row_presented[saved_bundle[checkpoint] % RING];
    endfunction

    function longint checkpoint_bundle(int checkpoint);
      return saved_bundle[checkpoint];
    endfunction

    function int checkpoint_free(int checkpoint, int register_class);
      return saved_free[checkpoint][register_class];
    endfunction

    function longint oldest_presented();
      return row_presented[oldest % RING];
    endfunction

    // live checkpoint by age
    function int live_by_age(int position);
      longint order [CHECKPOINTS];
      int     number [CHECKPOINTS];
      int     count = 0;
      int     j;
      for (int k = 0; k < CHECKPOINTS; k++)
        if (live[k]) begin
          j = count;
          while (j > 0 && order[j-1] > saved_bundle[k]) begin
            order[j]  = order[j-1];
            number[j] = number[j-1];
            j--;
          end
          order[j]  = saved_bundle[k];
          number[j] = k;
          count++;
        end
      if (position < 0 || position >= count)
        return -1;
      return number[position];
    endfunction

    // where a tag stands, for fault reports
    function string locate(int register_class, logic [8:0] tag);
      string text = "";
      for (longint p = head[register_class]; p < tail[register_class]; p++)
        if (list[register_class][p % TAGS] == tag)
          text = {text, $sformatf(" free at position %0d", p % TAGS)};
      for (int r = 0; r < REGISTERS; r++)
        if (map[register_class][r] == tag)
          text = {text, $sformatf(" mapped to r%0d", r)};
      for (longint b = oldest; b < youngest; b++)
        for (int s = 0; s < row_keep[b % RING]; s++)
          if (row_field[b % RING][s][26] && row_field[b % RING][s][5] &&
              int'(row_field[b % RING][s][24]) == register_class && row_old[b % RING][s] == tag)
            text = {text, $sformatf(" old tag of bundle %0d slot %0d", b, s)};
      if (text == "")
        text = " nowhere";
      return text;
    endfunction

    // ----------------------------------------------------------------------
    // Decode transfer
    // ----------------------------------------------------------------------
    function void accept(decode_bundle_t bundle);
      pending.push_back(bundle);
    endfunction

    // ----------------------------------------------------------------------
    // Free list
    // ----------------------------------------------------------------------
    function logic [8:0] pop(int register_class);
      logic [8:0] tag;
      if (tail[register_class] - head[register_class] <= 0)
        fault = {fault, $sformatf(" %s tag taken from an empty free list;",
                                  register_class ? "vector" : "integer")};
      tag = list[register_class][head[register_class] % TAGS];
      head[register_class]++;
      return tag;
    endfunction

    function void push(int register_class, logic [8:0] tag);
      if (tail[register_class] - head[register_class] >= TAGS)
        fault = {fault, $sformatf(" %s free list pushed beyond %0d tags;",
                                  register_class ? "vector" : "integer", TAGS)};
      list[register_class][tail[register_class] % TAGS]      = tag;
      pushed_at[register_class][tail[register_class] % TAGS] = now;
      tail[register_class]++;
    endfunction

    // ----------------------------------------------------------------------
    // Rename of one bundle
    // ----------------------------------------------------------------------
    function dispatch_bundle_t rename(decode_bundle_t bundle);
      dispatch_bundle_t result = '0;
      logic [31:0]      field;
      logic [56:0]      out;
      logic [8:0]       old_tag;
      logic [8:0]       new_tag;
      int               branch = branch_slot(bundle);
      int               row    = int'(youngest % RING);
      int               c;
      int               k;

      if (branch >= 0 && live[next_checkpoint])
        fault = {fault, $sformatf(" branch renamed while checkpoint %0d is live;", next_checkpoint)};
      if (youngest - oldest >= ROWS)
        fault = {fault, " bundle renamed with all history rows in use;"};

      for (int s = 0; s < SLOTS; s++) begin
        field                 = bundle[32*s +: 32];
        out                   = '0;
        row_field[row][s]     = '0;
        row_old[row][s]       = '0;
        if (field[26]) begin
          c         = int'(field[24]);
          out[51]   = 1'b1;
          out[49]   = field[24];
          out[56:52] = field[31:27];
          if (field[11]) begin
            out[27:19] = map[c][field[10:6]];
            out[28]    = 1'b1;
          end
          if (field[17]) begin
            out[37:29] = map[c][field[16:12]];
            out[38]    = 1'b1;
          end
          if (field[23]) begin
            out[47:39] = map[c][field[22:18]];
            out[48]    = 1'b1;
          end
          if (field[5]) begin
            old_tag             = map[c][field[4:0]];
            new_tag             = pop(c);
            map[c][field[4:0]]  = new_tag;
            out[8:0]            = new_tag;
            out[9]              = 1'b1;
            out[18:10]          = old_tag;
            row_old[row][s]     = old_tag;
          end
          row_field[row][s] = field;
          if (s == branch)
            out[50] = 1'b1;
        end
        result[57*s +: 57] = out;

        // snapshot after the branch slot's own writes
        if (s == branch) begin
          k                  = next_checkpoint;
          live[k]            = 1'b1;
          saved_map[k]       = map;
          saved_head[k]      = head;
          saved_bundle[k]    = youngest;
          saved_serial[k]    = allocations;
          saved_slot[k]      = s;
          for (int r = 0; r < 2; r++)
            saved_free[k][r] = settled_free(r, now - SETTLE);
          allocations++;
          next_checkpoint    = (k + 1) % CHECKPOINTS;
          result[347:342]    = 6'(k);
        end
      end

      row_keep[row]       = SLOTS;
      row_checkpoint[row] = (branch >= 0) ? int'(result[347:342]) : -1;
      row_presented[row]  = now;
      youngest++;
      return result;
    endfunction

    // dispatch prediction and compare
    function bit present(dispatch_bundle_t seen, output string report);
      dispatch_bundle_t expected;
      decode_bundle_t   bundle;
      logic [8:0]       tag;
      report = "";
      fault  = "";
      if (pending.size() == 0) begin
        report = "bundle presented at dispatch with none transferred at decode";
        return 0;
      end
      bundle   = pending.pop_front();
      expected = rename(bundle);
      if (expected !== seen) begin
        report = {"dispatch mismatch:", describe_difference(expected, seen)};
        for (int s = 0; s < SLOTS; s++)
          if (seen[57*s+51] && seen[57*s+9] && seen[57*s +: 9] !== expected[57*s +: 9]) begin
            tag    = seen[57*s +: 9];
            report = {report, $sformatf(" seen dst_tag %0d of slot %0d stands:%s;", tag, s,
                                        locate(int'(seen[57*s+49]), tag))};
          end
      end
      if (fault != "")
        report = {report, fault};
      return report == "";
    endfunction

    // ----------------------------------------------------------------------
    // Retire, redirect and resolve of one cycle
    // ----------------------------------------------------------------------
    function void restore(int checkpoint);
      longint row = saved_bundle[checkpoint];
      store_restore = !is_shadow(checkpoint);
      map           = saved_map[checkpoint];
      head          = saved_head[checkpoint];
      for (int j = 0; j < CHECKPOINTS; j++)
        if (live[j] && saved_bundle[j] >= row)
          live[j] = 1'b0;
      next_checkpoint      = checkpoint;
      youngest             = row + 1;
      row_keep[row % RING] = saved_slot[checkpoint] + 1;
      pending.delete();
    endfunction

    function void retire_oldest();
      int          row = int'(oldest % RING);
      int          k   = row_checkpoint[row];
      logic [31:0] field;
      for (int s = 0; s < row_keep[row]; s++) begin
        field = row_field[row][s];
        if (field[26] && field[5])
          push(int'(field[24]), row_old[row][s]);
      end
      if (k >= 0 && live[k] && saved_bundle[k] == oldest)
        live[k] = 1'b0;
      oldest++;
    endfunction

    // Liveness is judged at the start of the cycle. The bundle renamed in this cycle,
    // if any, is the first one pending.
    function void events(bit ret, bit rdr, int rdr_checkpoint, bit brs, int brs_checkpoint, bit renamed);
      bit rdr_live  = live[rdr_checkpoint];
      bit brs_live  = live[brs_checkpoint];
      bit any       = youngest > oldest;

      redirect_done = 0;
      store_restore = 0;
      retire_done   = 0;
      rdr_not_live  = 0;
      brs_not_live  = 0;
      ret_empty     = 0;
      fault         = "";

      // A branch renamed in the redirect cycle is never presented, so rename() does not
      // see it, but its checkpoint still counts as allocated, also for this redirect.
      if (rdr && rdr_live) begin
        if (renamed && pending.size() > 0 && branch_slot(pending[0]) >= 0)
          allocations++;
        restore(rdr_checkpoint);
        redirect_done = 1;
      end
      else if (rdr)
        rdr_not_live = 1;

      if (brs && brs_live)
        live[brs_checkpoint] = 1'b0;
      else if (brs)
        brs_not_live = 1;

      if (ret && any) begin
        retire_oldest();
        retire_done = 1;
      end
      else if (ret)
        ret_empty = 1;
    endfunction

    // ----------------------------------------------------------------------
    // Tag invariant
    // ----------------------------------------------------------------------
    function bit check_tags(output string report);
      int          count [TAGS];
      logic [31:0] field;
      report = "";
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < TAGS; t++)
          count[t] = 0;
        if (tail[c] - head[c] < 0 || tail[c] - head[c] > TAGS)
          report = {report, $sformatf(" class %0d free count %0d;", c, tail[c] - head[c])};
        for (longint p = head[c]; p < tail[c]; p++)
          count[list[c][p % TAGS]]++;
        for (int r = 0; r < REGISTERS; r++)
          count[map[c][r]]++;
        for (longint b = oldest; b < youngest; b++)
          for (int s = 0; s < row_keep[b % RING]; s++) begin
            field = row_field[b % RING][s];
            if (field[26] && field[5] && int'(field[24]) == c)
              count[row_old[b % RING][s]]++;
          end
        for (int t = 0; t < TAGS; t++)
          if (count[t] != 1 && report.len() < 400)
            report = {report, $sformatf(" class %0d tag %0d held %0d times;", c, t, count[t])};
      end
      return report == "";
    endfunction

  endclass

  // ========================================================================
  // Decode bundle builders
  // ========================================================================
  class ren_stimulus;

    int slot_percent   = 100;
    int dst_percent    = 100;
    int source_percent = 70;
    int register_span  = 32;
    int vector_percent = 50;
    int branch_percent = 0;

    function logic [191:0] junk192();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [31:0] make_slot(bit vector, bit branch, bit dst_valid, int dst,
                                     bit src0_valid, int src0, bit src1_valid, int src1,
                                     bit src2_valid, int src2);
      logic [31:0] field = $urandom;
      field[4:0]   = dst_valid  ? 5'(dst)  : field[4:0];
      field[5]     = dst_valid;
      field[10:6]  = src0_valid ? 5'(src0) : field[10:6];
      field[11]    = src0_valid;
      field[16:12] = src1_valid ? 5'(src1) : field[16:12];
      field[17]    = src1_valid;
      field[22:18] = src2_valid ? 5'(src2) : field[22:18];
      field[23]    = src2_valid;
      field[24]    = vector;
      field[25]    = branch;
      field[26]    = 1'b1;
      return field;
    endfunction

    function logic [31:0] empty_slot();
      logic [31:0] field = $urandom;
      field[26] = 1'b0;
      return field;
    endfunction

    function int pick_register();
      return $urandom_range(register_span - 1, 0);
    endfunction

    function logic [31:0] random_slot(int vector_mode, bit branch);
      bit vector = (vector_mode == 2) ? ($urandom_range(99) < vector_percent) : vector_mode[0];
      return make_slot(vector, branch, $urandom_range(99) < dst_percent, pick_register(),
                       $urandom_range(99) < source_percent, pick_register(),
                       $urandom_range(99) < source_percent, pick_register(),
                       $urandom_range(99) < source_percent, pick_register());
    endfunction

    // A second branch flag, or one on an empty slot, must be ignored by the design.
    function decode_bundle_t random_bundle();
      decode_bundle_t bundle;
      int             branch_at = ($urandom_range(99) < branch_percent) ? $urandom_range(SLOTS - 1, 0) : -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (s == branch_at || $urandom_range(99) < slot_percent)
          bundle[32*s +: 32] = random_slot(2, s == branch_at);
        else
          bundle[32*s +: 32] = empty_slot();
        if (s > branch_at && branch_at >= 0 && $urandom_range(99) < 10)
          bundle[32*s+25] = 1'b1;
      end
      return bundle;
    endfunction

    // counted destinations
    function decode_bundle_t counted_bundle(int integer_count, int vector_count, int branch_at);
      decode_bundle_t bundle;
      int             s = 0;
      for (int i = 0; i < integer_count; i++) begin
        bundle[32*s +: 32] = make_slot(0, s == branch_at, 1, pick_register(), $urandom_range(1), pick_register(),
                                       $urandom_range(1), pick_register(), 0, 0);
        s++;
      end
      for (int i = 0; i < vector_count; i++) begin
        bundle[32*s +: 32] = make_slot(1, s == branch_at, 1, pick_register(), $urandom_range(1), pick_register(),
                                       0, 0, $urandom_range(1), pick_register());
        s++;
      end
      for (; s < SLOTS; s++)
        bundle[32*s +: 32] = (s == branch_at) ? make_slot($urandom_range(1), 1, 0, 0, 1, pick_register(), 0, 0, 0, 0)
                                              : empty_slot();
      return bundle;
    endfunction

  endclass

endpackage
