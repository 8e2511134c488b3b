`ifndef DSR_REF_MODEL_SV
`define DSR_REF_MODEL_SV

package dsr_ref_model_pkg;

  localparam int CONNS      = 16;
  localparam int SUBFLOWS   = 32;
  // the design's own value (the range runs build the design and the model at 2, 4 and 6)
  localparam int OOO_RANGES = dsr_cfg_pkg::OOO_RANGES;

  localparam longint unsigned WINDOW = 64'd4096;

  typedef logic [511:0] word_t;
  typedef longint unsigned dsn_t;

  // Outcome of one ingress word
  typedef enum int {
    CLASS_IN_ORDER,
    CLASS_TRIM,
    CLASS_RANGE,
    CLASS_OOW,
    CLASS_FULL,
    CLASS_DUP,
    CLASS_DROP
  } class_t;

  typedef struct {
    word_t        data;
    logic [127:0] meta;
    dsn_t         dsn;        // DSN the sender meant for byte 0
    int           gap;        // idle cycles ahead of the word
  } in_word_t;

  typedef struct {
    int    kind;
    dsn_t  dsn;
    int    count;
    word_t data;              // aligned to the DSN
    word_t mask;
  } host_word_t;

  typedef struct {
    dsn_t        from_dsn;
    dsn_t        to_dsn;
    int unsigned salt;
    int          epoch;
  } jump_t;

  typedef struct {
    dsn_t value;
    int   epoch;
  } end_mark_t;

  // WORD HELPERS

  function automatic word_t random_word();
    word_t w;
    for (int i = 0; i < 16; i++)
      w[32*i +: 32] = $urandom;
    return w;
  endfunction

  function automatic word_t rotate_left(word_t w, int bytes);
    int b = bytes % 64;
    if (b == 0)
      return w;
    return (w << (8 * b)) | (w >> (512 - 8 * b));
  endfunction

  // Mask of count bytes from byte offset, wrapping from byte 63 to byte 0
  function automatic word_t byte_mask(int offset, int count);
    word_t ones;
    if (count >= 64)
      ones = '1;
    else
      ones = (word_t'(1) << (8 * count)) - word_t'(1);
    return rotate_left(ones, offset);
  endfunction

  // Sender data of one 64-byte block of the DSN space
  function automatic word_t block_pattern(int conn, dsn_t block, int unsigned salt);
    word_t       w;
    bit   [31:0] h;
    for (int i = 0; i < 16; i++) begin
      h = (block[31:0] * 32'h9E3779B1) ^ (block[63:32] * 32'h85EBCA77) ^ ((salt + 32'(conn * 16 + i)) * 32'hC2B2AE3D);
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A2D39;
      h = h ^ (h >> 15);
      w[32*i +: 32] = h;
    end
    return w;
  endfunction

  // Bytes [dsn, dsn + count) packed from byte 0; bytes beyond count are random
  function automatic word_t stream_data(int conn, dsn_t dsn, int count, int unsigned salt);
    logic [1023:0] pair;
    word_t         w;
    word_t         keep;
    dsn_t          block  = dsn >> 6;
    int            offset = int'(dsn[5:0]);
    if (offset + count <= 64) begin
      w = block_pattern(conn, block, salt) >> (8 * offset);
    end else begin
      pair = {block_pattern(conn, block + 1, salt), block_pattern(conn, block, salt)};
      w = word_t'(pair >> (8 * offset));
    end
    if (count >= 64)
      return w;
    keep = byte_mask(0, count);
    return (w & keep) | (random_word() & ~keep);
  endfunction

  function automatic logic [127:0] make_meta(int conn, int subflow, int count, bit map_valid, bit [31:0] ssn,
                                             bit [31:0] map_dsn, bit [31:0] map_ssn);
    logic [127:0] m;
    m = '0;
    m[3:0]    = 4'(conn);
    m[8:4]    = 5'(subflow);
    m[15:9]   = 7'(count);
    m[16]     = map_valid;
    m[63:32]  = ssn;
    m[95:64]  = map_dsn;
    m[127:96] = map_ssn;
    return m;
  endfunction

  // 32-bit DSN to the nearest 64-bit value around a reference, lower at a tie
  function automatic dsn_t extend_dsn(bit [31:0] low, dsn_t reference);
    dsn_t            base;
    longint signed   diff;
    base = {reference[63:32], low};
    diff = longint'(base - reference);
    if (diff >= 64'sh8000_0000)
      base = base - 64'h1_0000_0000;
    else if (diff < -64'sh8000_0000)
      base = base + 64'h1_0000_0000;
    return base;
  endfunction

  // REFERENCE MODEL

  class dsr_model;

    // connection state
    bit          open_flag   [CONNS];
    dsn_t        expected    [CONNS];
    int          range_count [CONNS];
    dsn_t        range_start [CONNS][OOO_RANGES];
    dsn_t        range_end   [CONNS][OOO_RANGES];
    bit          map_valid   [CONNS][SUBFLOWS];
    dsn_t        map_dsn     [CONNS][SUBFLOWS];
    bit [31:0]   map_ssn     [CONNS][SUBFLOWS];
    int unsigned salt        [CONNS];
    int          epoch       [CONNS];

    // in-order stream seen at egress
    bit          release_active [CONNS];
    dsn_t        release_next   [CONNS];
    int unsigned release_salt   [CONNS];
    int          release_epoch  [CONNS];
    jump_t       jumps          [CONNS][$];
    end_mark_t   ends           [CONNS][$];

    // host path words in arrival order
    host_word_t  host_queue [CONNS][$];

    // counters
    int unsigned in_words;
    int unsigned out_words;
    int unsigned dup_words;
    int unsigned trim_words;
    int unsigned oow_words;
    int unsigned full_words;
    int unsigned drop_words;

    // egress statistics
    int unsigned seen_kind [4];
    int unsigned seen_slice [8];
    dsn_t        last_dsn;
    class_t      last_class;

    function new();
      for (int c = 0; c < CONNS; c++)
        epoch[c] = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int c = 0; c < CONNS; c++) begin
        open_flag[c]      = 0;
        expected[c]       = 0;
        range_count[c]    = 0;
        salt[c]           = 0;
        release_active[c] = 0;
        release_next[c]   = 0;
        release_salt[c]   = 0;
        release_epoch[c]  = 0;
        jumps[c].delete();
        ends[c].delete();
        host_queue[c].delete();
        for (int f = 0; f < SUBFLOWS; f++)
          map_valid[c][f] = 0;
      end
      in_words   = 0;
      out_words  = 0;
      dup_words  = 0;
      trim_words = 0;
      oow_words  = 0;
      full_words = 0;
      drop_words = 0;
    endfunction

    function void clear_statistics();
      for (int k = 0; k < 4; k++)
        seen_kind[k] = 0;
      for (int k = 0; k < 8; k++)
        seen_slice[k] = 0;
    endfunction

    function void note_expected(int c);
      ends[c].push_back('{value: expected[c], epoch: epoch[c]});
    endfunction

    // E takes in every range that begins at or below it
    function void absorb(int c);
      bit changed = 1;
      while (changed) begin
        changed = 0;
        for (int i = 0; i < range_count[c]; i++) begin
          if (range_start[c][i] <= expected[c]) begin
            if (range_end[c][i] > expected[c])
              expected[c] = range_end[c][i];
            remove_range(c, i);
            changed = 1;
            break;
          end
        end
      end
    endfunction

    function void remove_range(int c, int i);
      for (int k = i; k < range_count[c] - 1; k++) begin
        range_start[c][k] = range_start[c][k + 1];
        range_end[c][k]   = range_end[c][k + 1];
      end
      range_count[c]--;
    endfunction

    function void store_out_of_order(int c, dsn_t s, dsn_t e, output bit stored);
      dsn_t lo = s;
      dsn_t hi = e;
      bit   touched = 0;
      int   i = 0;
      while (i < range_count[c]) begin
        if (s <= range_end[c][i] && range_start[c][i] <= e) begin
          if (range_start[c][i] < lo)
            lo = range_start[c][i];
          if (range_end[c][i] > hi)
            hi = range_end[c][i];
          remove_range(c, i);
          touched = 1;
        end else begin
          i++;
        end
      end
      if (!touched && range_count[c] >= OOO_RANGES) begin
        stored = 0;
        return;
      end
      range_start[c][range_count[c]] = lo;
      range_end[c][range_count[c]]   = hi;
      range_count[c]++;
      stored = 1;
    endfunction

    function void push_host(int c, int kind, dsn_t s, int count, word_t data);
      host_word_t h;
      h.kind  = kind;
      h.dsn   = s;
      h.count = count;
      h.data  = rotate_left(data, int'(s[5:0]));
      h.mask  = byte_mask(int'(s[5:0]), count);
      host_queue[c].push_back(h);
    endfunction

    // One word accepted at in_, in acceptance order
    function class_t accept(logic [127:0] meta, word_t data);
      int        c         = int'(meta[3:0]);
      int        f         = int'(meta[8:4]);
      int        count     = int'(meta[15:9]);
      bit [31:0] ssn       = meta[63:32];
      bit [31:0] offset;
      dsn_t      s;
      dsn_t      e;
      dsn_t      window_end;
      bit        stored;

      in_words++;
      last_dsn = 0;
      if (!open_flag[c]) begin
        drop_words++;
        last_class = CLASS_DROP;
        return CLASS_DROP;
      end
      if (meta[16]) begin
        map_valid[c][f] = 1;
        map_dsn[c][f]   = extend_dsn(meta[95:64], expected[c]);
        map_ssn[c][f]   = meta[127:96];
      end
      if (!map_valid[c][f]) begin
        drop_words++;
        last_class = CLASS_DROP;
        return CLASS_DROP;
      end

      offset = ssn - map_ssn[c][f];
      s = map_dsn[c][f] + dsn_t'(offset);
      e = s + dsn_t'(count);
      window_end = expected[c] + WINDOW;
      last_dsn = s;

      if (e <= expected[c]) begin
        dup_words++;
        last_class = CLASS_DUP;
      end else if (e > window_end) begin
        oow_words++;
        push_host(c, 1, s, count, data);
        last_class = CLASS_OOW;
      end else if (s <= expected[c]) begin
        last_class = CLASS_IN_ORDER;
        if (s < expected[c]) begin
          trim_words++;
          last_class = CLASS_TRIM;
        end
        expected[c] = e;
        absorb(c);
        note_expected(c);
      end else begin
        store_out_of_order(c, s, e, stored);
        if (stored) begin
          last_class = CLASS_RANGE;
        end else begin
          full_words++;
          push_host(c, 2, s, count, data);
          last_class = CLASS_FULL;
        end
      end
      return last_class;
    endfunction

    // Host commands, applied at their place in the connection's word order
    function void command(int code, int c, dsn_t dsn, int unsigned new_salt);
      case (code)
        1: begin
          epoch[c]++;
          if (release_active[c]) begin
            jumps[c].push_back('{from_dsn: expected[c], to_dsn: dsn, salt: new_salt, epoch: epoch[c]});
          end else begin
            release_active[c] = 1;
            release_next[c]   = dsn;
            release_salt[c]   = new_salt;
            release_epoch[c]  = epoch[c];
          end
          open_flag[c]   = 1;
          expected[c]    = dsn;
          range_count[c] = 0;
          salt[c]        = new_salt;
          for (int f = 0; f < SUBFLOWS; f++)
            map_valid[c][f] = 0;
        end
        2: begin
          open_flag[c] = 0;
        end
        3: begin
          if (expected[c] < dsn && dsn <= expected[c] + WINDOW) begin
            jumps[c].push_back('{from_dsn: expected[c], to_dsn: dsn, salt: salt[c], epoch: epoch[c]});
            expected[c] = dsn;
            absorb(c);
            note_expected(c);
          end
        end
        default: ;
      endcase
    endfunction

    function void normalize(int c);
      while (jumps[c].size() > 0 && release_next[c] == jumps[c][0].from_dsn) begin
        release_next[c]  = jumps[c][0].to_dsn;
        release_salt[c]  = jumps[c][0].salt;
        release_epoch[c] = jumps[c][0].epoch;
        void'(jumps[c].pop_front());
      end
    endfunction

    // Highest byte end that the connection's in-order stream may reach before its next jump
    function dsn_t release_limit(int c);
      if (jumps[c].size() > 0)
        return jumps[c][0].from_dsn;
      return expected[c];
    endfunction

    // One word sent at out_; returns an empty string or the reason it is wrong
    function string check_out(logic [95:0] desc, word_t data);
      int         c     = int'(desc[3:0]);
      int         kind  = int'(desc[5:4]);
      int         count = int'(desc[14:8]);
      dsn_t       dsn   = desc[95:32];
      dsn_t       last;
      int         offset = int'(dsn[5:0]);
      word_t      expect_data;
      word_t      mask;
      host_word_t h;

      out_words++;
      seen_kind[kind]++;
      seen_slice[c / 2]++;
      if (desc[7:6] != 0 || desc[31:15] != 0)
        return $sformatf("reserved descriptor bits set (desc %h)", desc);
      if (count < 1 || count > 64)
        return $sformatf("conn %0d kind %0d count %0d out of range", c, kind, count);

      if (kind == 0) begin
        normalize(c);
        if (!release_active[c])
          return $sformatf("conn %0d in-order word at %0h for a connection never opened", c, dsn);
        if (dsn != release_next[c])
          return $sformatf("conn %0d in-order word at %0h, expected %0h (count %0d)", c, dsn, release_next[c], count);
        if (offset + count > 64)
          return $sformatf("conn %0d in-order word at %0h count %0d wraps a 64-byte block", c, dsn, count);
        last = dsn + dsn_t'(count);
        if (last > release_limit(c))
          return $sformatf("conn %0d in-order word ends at %0h beyond received data (%0h)", c, last, release_limit(c));
        while (ends[c].size() > 0 && (ends[c][0].epoch < release_epoch[c] ||
                                      (ends[c][0].epoch == release_epoch[c] && ends[c][0].value < last)))
          void'(ends[c].pop_front());
        if (last[5:0] != 0 && !(ends[c].size() > 0 && ends[c][0].value == last))
          return $sformatf("conn %0d in-order word [%0h,%0h) stops short of its block end and of every E", c, dsn,
                           last);
        expect_data = block_pattern(c, dsn >> 6, release_salt[c]);
        mask = byte_mask(offset, count);
        if (((data ^ expect_data) & mask) != 0)
          return $sformatf("conn %0d in-order word at %0h count %0d data mismatch", c, dsn, count);
        release_next[c] = last;
        return "";
      end

      if (kind == 3)
        return $sformatf("conn %0d kind 3 word", c);
      if (host_queue[c].size() == 0)
        return $sformatf("conn %0d unexpected host path word kind %0d at %0h count %0d", c, kind, dsn, count);
      h = host_queue[c].pop_front();
      if (h.kind != kind || h.dsn != dsn || h.count != count)
        return $sformatf("conn %0d host path word kind %0d at %0h count %0d, expected kind %0d at %0h count %0d",
                         c, kind, dsn, count, h.kind, h.dsn, h.count);
      if (((data ^ h.data) & h.mask) != 0)
        return $sformatf("conn %0d host path word at %0h data mismatch", c, dsn);
      return "";
    endfunction

    function bit drained(int c);
      normalize(c);
      if (host_queue[c].size() != 0)
        return 0;
      if (!release_active[c])
        return 1;
      return jumps[c].size() == 0 && release_next[c] == expected[c];
    endfunction

    function bit all_drained();
      for (int c = 0; c < CONNS; c++)
        if (!drained(c))
          return 0;
      return 1;
    endfunction

    function string describe(int c);
      string text;
      normalize(c);
      text = $sformatf("conn %0d open %0d E %0h released %0h ranges %0d host words %0d jumps %0d",
                       c, open_flag[c], expected[c], release_next[c], range_count[c], host_queue[c].size(),
                       jumps[c].size());
      return text;
    endfunction

  endclass

  // SENDER

  // Each subflow keeps one fixed offset between DSN and subflow sequence number until it is remapped. A mapping
  // is announced or changed only on a word that is sure to be stored in order, so the outcome never depends on
  // whether the block applies a mapping carried by a word that it then drops. A mapping starts 6000 to 9000 bytes
  // below the word that carries it, because every later word of the subflow must lie inside it and the
  // duplicates sent later reach at most a few hundred bytes below the in-order frontier.
  class dsr_sender;

    dsr_model  model;
    dsn_t      next_dsn  [CONNS];
    dsn_t      sent_end  [CONNS];
    bit [31:0] offset    [CONNS][SUBFLOWS];
    bit        announced [CONNS][SUBFLOWS];
    int        subflows  [CONNS];
    int        remap_percent;

    function new(dsr_model m);
      model = m;
      remap_percent = 10;
      for (int c = 0; c < CONNS; c++) begin
        next_dsn[c] = 0;
        sent_end[c] = 0;
        subflows[c] = 1;
        for (int f = 0; f < SUBFLOWS; f++)
          announced[c][f] = 0;
      end
    endfunction

    function void opened(int c, dsn_t dsn, int subflow_count);
      next_dsn[c] = dsn;
      sent_end[c] = dsn;
      subflows[c] = subflow_count;
      for (int f = 0; f < SUBFLOWS; f++)
        announced[c][f] = 0;
    endfunction

    function bit any_announced(int c);
      for (int f = 0; f < SUBFLOWS; f++)
        if (announced[c][f])
          return 1;
      return 0;
    endfunction

    // A word at next_dsn with nothing sent beyond it lands exactly at E
    function bit safe_at(int c, dsn_t s);
      return s == next_dsn[c] && sent_end[c] <= next_dsn[c];
    endfunction

    function int pick_subflow(int c, bit safe);
      int f = $urandom_range(0, subflows[c] - 1);
      if (announced[c][f] || safe)
        return f;
      for (int k = 0; k < SUBFLOWS; k++)
        if (announced[c][k])
          return k;
      return -1;
    endfunction

    // Word of bytes [s, s + count); subflow -1 picks one
    function in_word_t make(int c, dsn_t s, int count, bit safe, int subflow = -1);
      in_word_t  w;
      int        f = subflow;
      bit        map_valid = 0;
      dsn_t      anchor;
      bit [31:0] anchor_ssn;

      if (f < 0)
        f = pick_subflow(c, safe);
      if (f < 0) begin
        $display("BENCH FAIL sender has no mapped subflow on conn %0d", c);
        f = 0;
      end
      if (!announced[c][f] || (safe && $urandom_range(0, 99) < remap_percent)) begin
        offset[c][f]    = $urandom;
        announced[c][f] = 1;
        map_valid       = 1;
      end else if ($urandom_range(0, 99) < remap_percent) begin
        map_valid = 1;
      end
      anchor     = s - dsn_t'($urandom_range(6000, 9000));
      anchor_ssn = anchor[31:0] + offset[c][f];
      w.meta = make_meta(c, f, count, map_valid, s[31:0] + offset[c][f], anchor[31:0], anchor_ssn);
      w.data = stream_data(c, s, count, model.salt[c]);
      w.dsn  = s;
      w.gap  = 0;
      if (s + dsn_t'(count) > sent_end[c])
        sent_end[c] = s + dsn_t'(count);
      return w;
    endfunction

    // A word with its own mapping on a subflow that the sender does not use
    function in_word_t crafted(int c, int f, dsn_t meant, int count, bit [31:0] map_dsn, bit [31:0] map_ssn,
                               bit [31:0] ssn);
      in_word_t w;
      w.meta = make_meta(c, f, count, 1, ssn, map_dsn, map_ssn);
      w.data = stream_data(c, meant, count, model.salt[c]);
      w.dsn  = meant;
      w.gap  = 0;
      return w;
    endfunction

    // A word that names a subflow with no mapping
    function in_word_t unmapped(int c, int f);
      in_word_t w;
      w.meta = make_meta(c, f, 8, 0, $urandom, $urandom, $urandom);
      w.data = random_word();
      w.dsn  = '1;
      w.gap  = 0;
      return w;
    endfunction

    function in_word_t next_in_order(int c, int count);
      in_word_t w;
      w = make(c, next_dsn[c], count, safe_at(c, next_dsn[c]));
      next_dsn[c] += dsn_t'(count);
      return w;
    endfunction

    // Word up to the end of the current 64-byte block
    function in_word_t next_aligned(int c);
      return next_in_order(c, 64 - int'(next_dsn[c][5:0]));
    endfunction

  endclass

endpackage

`endif
