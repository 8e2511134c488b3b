  // ---------------------------------------------------------------------------------------------------------------
  // SCENARIO HELPERS
  // ---------------------------------------------------------------------------------------------------------------

  // Stops the run at a setup that does not give the state the scenario needs
  function automatic void expect_state(int c, dsn_t e, int ranges, string what);
    if (model.expected[c] != e || model.range_count[c] != ranges)
      fail($sformatf("bench: %s left conn %0d at E %0h with %0d ranges, meant %0h with %0d", what, c,
                     model.expected[c], model.range_count[c], e, ranges));
  endfunction

  // Every subflow of the connection gets a mapping, each on an in-order word
  function automatic void map_every_subflow(int c);
    for (int f = 0; f < SUBFLOWS; f++) begin
      send(sender.make(c, sender.next_dsn[c], 8, 1, f));
      sender.next_dsn[c] += 8;
    end
  endfunction

  task automatic open_all(int first = 0, int last = CONNS - 1);
    for (int c = first; c <= last; c++)
      open_conn(c, random_base());
  endtask

  task automatic fill_all();
    for (int c = 0; c < CONNS; c++)
      if (model.open_flag[c])
        fill_conn(c);
  endtask

  // A base on a 4096-byte boundary puts every byte in the ring slot that it has on a connection opened at 0
  function automatic dsn_t ring_base();
    return random_base() & ~dsn_t'(4095);
  endfunction

  // OOO_RANGES isolated words above E must all be stored and one more goes to the host path, so a range that the
  // block kept by mistake shows up as a host path word that the model does not expect
  task automatic probe_ranges(int c, string what);
    dsn_t e = model.expected[c];
    dsn_t step = WINDOW / dsn_t'(OOO_RANGES + 2);
    expect_state(c, e, 0, what);
    sender.next_dsn[c] = e;
    for (int k = 1; k <= OOO_RANGES + 1; k++)
      send_at(c, e + step * dsn_t'(k), 8);
    wait_ingress_idle();
    expect_state(c, e, OOO_RANGES, {what, ", range probe"});
    fill_conn(c);
    drain();
  endtask

  // The other connection of the slice fills its ring with egress stopped and sends one word more, which waits on
  // R in the update stage. Words sent next queue behind it and reach the trimmer on consecutive cycles once egress
  // resumes.
  task automatic hold_slice(int c);
    open_conn(c, random_base());
    ready_mode = 2;
    for (int i = 0; i < 65; i++)
      send(sender.next_aligned(c));
  endtask

  task automatic release_slice();
    wait_ingress_idle();
    wait_clk(20);
    ready_mode = 0;
  endtask

  // Mixed traffic over a set of connections, kept a few words ahead of the driver
  bit traffic_stop;
  int traffic_in_order_percent;

  task automatic run_traffic(int first, int last);
    int c;
    while (!traffic_stop) begin
      if (in_queue.size() < 4) begin
        c = $urandom_range(first, last);
        if (model.open_flag[c])
          send(mixed_word(c, traffic_in_order_percent), ($urandom_range(0, 7) == 0) ? $urandom_range(1, 4) : 0);
      end
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // WORKLOAD
  // ---------------------------------------------------------------------------------------------------------------

  task automatic test_workload();
    int          order [CONNS];
    int          k;
    longint      start_cycle;
    longint      end_cycle;
    int unsigned in_start;
    int unsigned out_start;
    int unsigned in_end;
    int unsigned out_end;
    real         ingress_gbps;
    real         release_gbps;

    deadline_ns = $realtime + 14000 * period_ns;
    open_all();

    // one word at a time
    latency_on = 1;
    for (int c = 0; c < CONNS; c++) begin
      latency_max = 0;
      send(sender.next_aligned(c));
      drain(200);
      if (latency_max > 16 || latency_queue[c].size() != 0)
        fail($sformatf("conn %0d: lone in-order word took %0d cycles to reach out_valid", c, latency_max));
    end

    // back-to-back aligned words over all connections, slices in turn
    for (int i = 0; i < CONNS / 2; i++) begin
      order[i]             = 2 * i;
      order[CONNS / 2 + i] = 2 * i + 1;
    end
    pt_percent = 60;
    poll_stop  = 0;
    fork
      poll_counters();
    join_none
    k = 0;
    for (int i = 0; i < 9000; i++) begin
      while (in_queue.size() < 4) begin
        send(sender.next_aligned(order[k % CONNS]));
        k++;
      end
      @(posedge clk);
      if (i == 400) begin
        start_cycle    = cycle;
        in_start       = accepted_total;
        out_start      = out_total;
        latency_window = 1;
      end
      if (i == 8400) begin
        end_cycle      = cycle;
        in_end         = accepted_total;
        out_end        = out_total;
        latency_window = 0;
      end
    end
    poll_stop = 1;

    // Bits moved per ns over the window: one 512-bit word in each cycle is 460.8 Gb/s at 1.111 ns.
    ingress_gbps = real'(in_end - in_start) * 512.0 / (real'(end_cycle - start_cycle) * period_ns);
    release_gbps = real'(out_end - out_start) * 512.0 / (real'(end_cycle - start_cycle) * period_ns);
    drain();
    $display("FIGURE ingress_gbps %0.1f", ingress_gbps);
    $display("FIGURE release_gbps %0.1f", release_gbps);
    $display("FIGURE latency_cycles %0d", latency_window_max);
    latency_on = 0;
    finish_run(3000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // REORDER
  // ---------------------------------------------------------------------------------------------------------------

  // An in-order word with a copy right behind it, then two in-order words back to back. A model of the trimmer
  // pipeline found that without the advance of the word ahead taken off, the copy moves E a second time and the
  // second word becomes a range.
  task automatic copy_right_behind(int c, bit queued);
    dsn_t        b = random_base() + 1000;
    int unsigned dup;

    open_conn(c, b);
    if (queued)
      hold_slice(c ^ 1);
    dup = model.dup_words;
    send_in_order(c, 64);
    send_at(c, b, 64);
    if (queued)
      release_slice();
    wait_ingress_idle();
    expect_state(c, b + 64, 0, "copy right behind an in-order word");
    if (model.dup_words != dup + 1)
      fail($sformatf("bench: copy case predicted %0d duplicates, meant 1", model.dup_words - dup));
    drain(400);
    check_counter(ADDR_DUP_WORDS, model.dup_words, "DUP_WORDS after a copy right behind its word");

    if (queued)
      hold_slice(c ^ 1);
    send_in_order(c, 64);
    send_in_order(c, 64);
    if (queued)
      release_slice();
    wait_ingress_idle();
    expect_state(c, b + 192, 0, "two in-order words back to back");
    drain(400);
    check_counter(ADDR_DUP_WORDS, model.dup_words, "DUP_WORDS after two in-order words back to back");
    probe_ranges(c, "two in-order words back to back");
  endtask

  // words of both connections of slice 0 in a row
  task automatic bypass_within_connection(bit queued);
    dsn_t        b = random_base();
    int unsigned dup;

    open_conn(0, b);
    if (queued) begin
      // the OPEN waits in the slice until the bytes of connection 1 leave, and the three words queue behind it
      open_conn(1, random_base());
      ready_mode = 2;
      for (int i = 0; i < 8; i++)
        send(sender.next_aligned(1));
    end
    open_conn(1, b);
    dup = model.dup_words;
    send_in_order(0, 64);
    send_in_order(1, 64);
    send_in_order(0, 64);
    if (queued)
      release_slice();
    wait_ingress_idle();
    expect_state(0, b + 128, 0, "connection 0 around a word of connection 1");
    expect_state(1, b + 64, 0, "connection 1 between words of connection 0");
    if (model.dup_words != dup)
      fail($sformatf("bench: bypass case predicted %0d duplicates, meant 0", model.dup_words - dup));
    drain(400);
    check_counter(ADDR_DUP_WORDS, model.dup_words, "DUP_WORDS after words of two connections in a row");
    probe_ranges(0, "connection 0 around a word of connection 1");
  endtask

  // The word ahead moves E from e to e + 64, which moves the nearest value of the first crafted word from below E
  // to above the window.
  task automatic flip_in_every_slice();
    dsn_t b;
    dsn_t e;
    dsn_t base [CONNS];

    for (int c = 0; c < CONNS; c++) begin
      b = random_base();
      b[15:0] = 16'h4000 + 16'($urandom_range(0, 255) * 64);
      base[c] = b;
      open_conn(c, b);
      send_in_order(c, 64);
    end
    drain();
    for (int c = 0; c < CONNS; c++) begin
      e = base[c] + 64;
      send_in_order(c, 64);
      send(sender.crafted(c, 30, e + 64'h8000_0020, 32, e[31:0] + 32'h8000_0020, 32'h2222_0000, 32'h2222_0000));
      send(sender.crafted(c, 29, e + 64'h8000_0030, 16, e[31:0] + 32'h8000_0030, 32'h3333_0000, 32'h3333_0000));
    end
    wait_ingress_idle();
    for (int c = 0; c < CONNS; c++)
      expect_state(c, base[c] + 128, 0, "DSN extension behind an in-order word, every slice");
    drain(1000);
  endtask

  task automatic test_reorder();
    dsn_t b;
    dsn_t e;
    dsn_t top;

    deadline_ns = $realtime + 24000 * period_ns;

    // E = 1000, ranges [1200,1300) and [1400,1500), then [1000,1460) must leave E = 1500 and no range
    b = random_base();
    open_conn(0, b + 936);
    send_in_order(0, 64);
    send_segment(0, b + 1200, 100);
    send_segment(0, b + 1400, 100);
    send_segment(0, b + 1000, 460);
    wait_ingress_idle();
    expect_state(0, b + 1500, 0, "multi-range absorption");
    sender.next_dsn[0] = b + 1500;

    // a stale range would send the last of the first OOO_RANGES of these to the host path
    for (int k = 0; k <= OOO_RANGES; k++)
      send_at(0, b + 1600 + dsn_t'(20 * k), 10);
    wait_ingress_idle();
    expect_state(0, b + 1500, OOO_RANGES, "range probe");
    send_segment(0, b + 1500, 100 + 20 * (OOO_RANGES + 1));

    // one word reaching every range of a full table
    b = random_base();
    open_conn(2, b);
    send_in_order(2, 64);
    for (int k = 0; k < OOO_RANGES; k++)
      send_at(2, b + 72 + dsn_t'(10 * k), 5);
    send_at(2, b + 64, 10 * OOO_RANGES);
    wait_ingress_idle();
    expect_state(2, b + 67 + dsn_t'(10 * OOO_RANGES), 0, "absorption of every range");
    sender.next_dsn[2] = b + 67 + dsn_t'(10 * OOO_RANGES);

    // bridging: an out-of-order word merges with both ranges it touches and not with the next one up
    b = random_base();
    open_conn(4, b);
    send_in_order(4, 64);
    send_at(4, b + 164, 50);
    send_at(4, b + 224, 40);
    top = b + 268;
    for (int k = 0; k < OOO_RANGES - 2; k++) begin
      send_at(4, b + 274 + dsn_t'(60 * k), 40);
      top = b + 314 + dsn_t'(60 * k);
    end
    send_at(4, b + 204, 64);
    wait_ingress_idle();
    expect_state(4, b + 64, OOO_RANGES - 1, "bridging");

    // touching at a full table: the top range and one 10 bytes above it are bridged
    send_at(4, top + 10, 10);
    send_at(4, top + 30, 10);
    send_at(4, top, 10);
    send_at(4, top + 30, 10);
    send_at(4, top + 50, 10);
    wait_ingress_idle();
    expect_state(4, b + 64, OOO_RANGES, "touching at a full table");

    // three isolated words: all stored from three ranges on, else the third takes the host path and E stops below it
    b = random_base();
    open_conn(5, b);
    send_in_order(5, 64);
    e = b + 64;
    for (int k = 1; k <= 3; k++)
      send_at(5, e + dsn_t'(100 * k), 10);
    wait_ingress_idle();
    expect_state(5, e, (OOO_RANGES < 3) ? OOO_RANGES : 3, "three isolated words");
    send_segment(5, e, 100);
    send_segment(5, e + 110, 90);
    send_segment(5, e + 210, 90);
    wait_ingress_idle();
    expect_state(5, (OOO_RANGES < 3) ? e + 300 : e + 310, 0, "holes filled behind three isolated words");
    sender.next_dsn[5] = model.expected[5];

    // one out-of-order word across every range of a full table leaves a single range
    b = random_base();
    open_conn(7, b);
    send_in_order(7, 64);
    e = b + 64;
    for (int k = 0; k < OOO_RANGES; k++)
      send_at(7, e + 100 + dsn_t'(8 * k), 4);
    send_at(7, e + 98, 8 * OOO_RANGES);
    wait_ingress_idle();
    expect_state(7, e, 1, "bridging every range");
    send_segment(7, e, 98 + 8 * OOO_RANGES);
    wait_ingress_idle();
    expect_state(7, e + 98 + dsn_t'(8 * OOO_RANGES), 0, "absorption of the bridged range");
    sender.next_dsn[7] = model.expected[7];

    // back-to-back words, a reinjected copy right behind, a trim right behind
    b = random_base();
    open_conn(6, b);
    send_in_order(6, 64);
    send_at(6, b, 64);
    send_in_order(6, 64);
    send_at(6, b + 64, 64);
    send_at(6, b + 100, 64);
    send_at(6, b + 300, 64);
    send_at(6, b + 364, 64);
    send_at(6, b + 428, 64);
    for (int k = 0; k < OOO_RANGES; k++)
      send_at(6, b + 600 + dsn_t'(100 * k), 10);
    wait_ingress_idle();
    expect_state(6, b + 164, OOO_RANGES, "back-to-back");
    sender.next_dsn[6] = b + 164;
    send_segment(6, b + 164, 136);
    send_at(6, b + 236, 64);
    send_at(6, b + 236, 64);
    wait_ingress_idle();
    expect_state(6, b + 492, OOO_RANGES - 1, "range closing with copies behind");
    sender.next_dsn[6] = b + 492;

    // an in-order word right behind the out-of-order word it reaches
    b = random_base();
    open_conn(1, b);
    send_in_order(1, 64);
    send_at(1, b + 128, 64);
    send_at(1, b + 64, 64);
    send_at(1, b + 100, 64);
    send_at(1, b + 192, 1);
    send_at(1, b + 193, 63);
    wait_ingress_idle();
    expect_state(1, b + 256, 0, "in-order word behind its range");
    sender.next_dsn[1] = b + 256;

    // copies and back-to-back words of one connection, and words of two connections in a row
    copy_right_behind(3, 0);
    copy_right_behind(9, 1);
    bypass_within_connection(0);
    bypass_within_connection(1);

    // DSN extension across a 2^32 boundary
    sender.remap_percent = 50;
    open_conn(8, 64'h0000_0001_FFFF_F800);
    for (int i = 0; i < 64; i++)
      send(sender.next_aligned(8));
    open_conn(10, 64'hABCD_1234_FFFF_FF00 + dsn_t'($urandom_range(0, 255)));
    for (int i = 0; i < 40; i++)
      send_in_order(10, $urandom_range(1, 64));
    wait_ingress_idle();
    sender.remap_percent = 10;

    // nearest 64-bit value around E, lower at a tie, with E settled
    b = random_base();
    open_conn(12, b);
    send_in_order(12, 64);
    drain();
    e = b + 64;
    send(sender.crafted(12, 31, e - 64'h8000_0000, 64, e[31:0] + 32'h8000_0000, 32'h1111_0000, 32'h1111_0000));
    send(sender.crafted(12, 30, e + 64'h7FFF_FFFF, 32, e[31:0] + 32'h7FFF_FFFF, 32'h2222_0000, 32'h2222_0000));
    send(sender.crafted(12, 29, e - 64'h7FFF_FFC0, 16, e[31:0] - 32'h7FFF_FFC0, 32'h3333_0000, 32'h3333_0000));
    send(sender.crafted(12, 28, e + 100, 64, e[31:0] + 32'd90, 32'h4444_0000, 32'h4444_000A));
    wait_ingress_idle();
    expect_state(12, e, 1, "DSN extension");
    if (sender.sent_end[12] < e + 164)
      sender.sent_end[12] = e + 164;

    // words dropped: subflow never mapped, connection never opened, connection closed
    begin
      in_word_t w;
      w = sender.make(12, e, 8, 0);
      w.meta = make_meta(12, 27, 8, 0, 32'h5555_0000, 0, 0);
      w.dsn  = '1;
      send(w);
      w = sender.crafted(15, 0, 64'h10_0000_0000, 64, 32'h0, 32'h0, 32'h0);
      send(w);
    end
    b = random_base();
    open_conn(14, b);
    for (int i = 0; i < 6; i++)
      send_in_order(14, 64);
    host_command(CMD_CLOSE, 14, 0);
    for (int i = 0; i < 3; i++)
      send_in_order(14, 64);
    wait_ingress_idle();
    open_conn(14, b + 128);
    for (int i = 0; i < 6; i++)
      send_in_order(14, 64);

    // a word almost 2^32 bytes into its mapping, with E just below a 2^32 boundary, in every slice
    for (int k = 0; k < 8; k++) begin
      b = {32'($urandom_range(1, 32'hFFFF)), 32'hFFFF_FFD0};
      open_conn(2 * k + 1, b);
      send(sender.crafted(2 * k + 1, 31, b + 64'hFFFF_FFF8, 64, 32'hFFFF_FFD0, 32'hFFFF_FFF8, 32'hFFFF_FFF0));
    end
    wait_ingress_idle();
    expect_state(15, b, 0, "word far inside its mapping");

    // heavy reordering on every connection, egress pausing at random
    open_all();
    ready_mode = 1;
    ready_percent = 70;
    for (int i = 0; i < 5000; i++) begin
      while (in_queue.size() >= 4)
        @(posedge clk);
      send(mixed_word($urandom_range(0, CONNS - 1), 45));
    end
    ready_mode = 0;
    fill_all();
    drain();

    // nearest value right behind the in-order word that moves E across the point where the choice flips
    b = random_base();
    open_conn(13, b);
    send_in_order(13, 64);
    drain();
    e = b + 64;
    send_in_order(13, 64);
    send(sender.crafted(13, 30, e + 64'h8000_0020, 32, e[31:0] + 32'h8000_0020, 32'h2222_0000, 32'h2222_0000));
    send(sender.crafted(13, 29, e - 64'h8000_0000 + 64, 16, e[31:0] + 32'h8000_0040, 32'h3333_0000, 32'h3333_0000));
    wait_ingress_idle();
    expect_state(13, e + 64, 0, "DSN extension behind an in-order word");
    drain(1000);

    // the same in both connections of every slice, with map_dsn in the same 64 KB block as the flip point
    flip_in_every_slice();
    if (model.full_words < 3 || model.oow_words < 1 || model.dup_words < 5 || model.trim_words < 2 ||
        model.drop_words < 5)
      fail($sformatf("bench: reorder cases gave dup %0d trim %0d oow %0d full %0d drop %0d", model.dup_words,
                     model.trim_words, model.oow_words, model.full_words, model.drop_words));

    // a duplicate 32 KB below E held by a bank conflict, every connection (test far_duplicate); the bench has twelve
    // runs at most, so this run carries that test's case
    deadline_ns += 12000 * period_ns;
    far_duplicates();
    finish_run(100);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // WINDOW
  // ---------------------------------------------------------------------------------------------------------------

  // The wait compares bytes, not ring words: a word ending in the ring word of R one lap on is stored at once.
  task automatic wait_compares_bytes(int c);
    dsn_t b = ring_base();

    open_conn(c, b);
    send_in_order(c, 32);
    drain(200);
    send_at(c, b + 4064, 64);
    send_segment(c, b + 32, 4032);
    sender.next_dsn[c] = b + 4128;
    drain(400);
    expect_state(c, b + 4128, 0, "word in the ring word of R one lap on");
  endtask

  // word past the window end right behind a whole-window advance
  task automatic whole_window_advance(int c, bit queued);
    dsn_t        b = ring_base();
    int unsigned oow;

    open_conn(c, b);
    send(sender.make(c, b + 64, 64, 1));
    send_segment(c, b + 128, 3968);
    wait_ingress_idle();
    expect_state(c, b, 1, "range up to the window end");
    if (queued)
      hold_slice(c ^ 1);
    oow = model.oow_words;
    send_in_order(c, 64);
    send(make_untracked(c, b + 8160, 64));
    if (queued)
      release_slice();
    wait_ingress_idle();
    expect_state(c, b + WINDOW, 0, "advance by the whole window");
    if (model.oow_words != oow + 1)
      fail($sformatf("bench: whole-window case predicted %0d out-of-window words, meant 1", model.oow_words - oow));
    sender.next_dsn[c] = b + WINDOW;
    drain(400);
    check_counter(ADDR_OOW_WORDS, model.oow_words, "OOW_WORDS after a word past a whole-window advance");
    probe_ranges(c, "advance by the whole window");
  endtask

  // word held on R right behind a short in-order word
  task automatic held_word_offsets(int c);
    dsn_t        b = ring_base();
    int unsigned oow;

    open_conn(c, b);
    oow = model.oow_words;
    ready_mode = 2;
    send_segment(c, b, 4064);
    send_segment(c, b + 4064, 16);
    send_at(c, b + 8112, 64);
    wait_ingress_idle();
    wait_clk(40);
    expect_state(c, b + 4080, 1, "word held on R behind a short in-order word");
    ready_mode = 0;
    send_segment(c, b + 4080, 4032);
    wait_ingress_idle();
    expect_state(c, b + 8176, 0, "bytes up to the held word");
    if (model.oow_words != oow)
      fail($sformatf("bench: held-word case predicted %0d out-of-window words, meant 0", model.oow_words - oow));
    drain(600);
    check_counter(ADDR_OOW_WORDS, model.oow_words, "OOW_WORDS after a word held on R");
    probe_ranges(c, "bytes up to the held word");
  endtask

  task automatic test_window();
    dsn_t b;
    dsn_t e;
    dsn_t past;

    deadline_ns = $realtime + 24000 * period_ns;

    // out_ready low for 100 cycles while one connection receives in order at full rate
    open_conn(0, random_base());
    ready_mode = 2;
    for (int i = 0; i < 150; i++)
      send(sender.next_aligned(0));
    wait_clk(100);
    ready_mode = 0;
    drain();

    // all eight slices release while one connection takes a burst of 74 words
    for (int s = 1; s < 8; s++)
      open_conn(2 * s, random_base());
    ready_mode = 2;
    for (int i = 0; i < 40; i++)
      for (int s = 1; s < 8; s++)
        send(sender.next_aligned(2 * s));
    wait_ingress_idle();
    wait_clk(20);
    ready_mode = 0;
    for (int i = 0; i < 74; i++)
      send(sender.next_aligned(0));
    drain();

    // data beyond R + 4096 but inside E + 4096 waits and is stored
    b = random_base();
    open_conn(3, b);
    ready_mode = 2;
    for (int i = 0; i < 64; i++)
      send(sender.next_aligned(3));
    wait_ingress_idle();
    wait_clk(20);
    send_at(3, b + 8000, 64);
    send(make_untracked(3, b + 8150, 64));
    send_at(3, b + 8128, 64);
    wait_clk(80);
    if (model.oow_words != 1)
      fail($sformatf("bench: window case predicted %0d out-of-window words, meant 1", model.oow_words));
    ready_mode = 0;
    wait_ingress_idle();
    expect_state(3, b + 4096, 2, "wait beyond R + 4096");
    fill_conn(3);
    drain();

    // every slice holds a waiting word with dropped and host path words behind it, so that the slices count
    // events in the same cycles once egress resumes
    ready_mode = 2;
    for (int s = 0; s < 8; s++) begin
      b = random_base();
      open_conn(2 * s, b);
      for (int i = 0; i < 64; i++)
        send(sender.next_aligned(2 * s));
    end
    wait_ingress_idle();
    wait_clk(20);
    for (int s = 0; s < 8; s++) begin
      e = model.expected[2 * s];
      send_at(2 * s, e + 1000, 64);
      for (int k = 0; k < 2; k++) begin
        send_at(2 * s, e - 200 - dsn_t'(k), 64);
        send(make_untracked(2 * s, e + WINDOW + dsn_t'(k), 64));
        send(sender.unmapped(2 * s, 31));
      end
    end
    wait_ingress_idle();
    wait_clk(40);
    ready_mode = 0;
    fill_all();
    drain();

    // out of window with R = E, and the exact window end
    b = random_base();
    open_conn(7, b);
    send_in_order(7, 64);
    e = b + 64;
    send(make_untracked(7, e + WINDOW - 10, 64));
    send(make_untracked(7, e + WINDOW + 500, 64));
    send(make_untracked(7, e + WINDOW, 1));
    send_at(7, e + WINDOW - 64, 64);
    wait_ingress_idle();
    expect_state(7, e, 1, "window end");
    fill_conn(7);
    drain();

    // a word that needs one range more than the table holds goes to the host path
    b = random_base();
    open_conn(5, b);
    send_in_order(5, 64);
    e = b + 64;
    past = e + dsn_t'(200 * (OOO_RANGES + 1));
    for (int i = 1; i <= OOO_RANGES; i++)
      send_at(5, e + dsn_t'(200 * i), 50);
    send_at(5, past, 30);
    send_at(5, past + 100, 30);
    send_at(5, e + 250, 50);
    send_at(5, past + 200, 30);
    send_at(5, past + 300, 30);
    wait_ingress_idle();
    expect_state(5, e, OOO_RANGES, "one range more than the table holds");
    if (model.full_words != 4)
      fail($sformatf("bench: full-table case predicted %0d host path words, meant 4", model.full_words));
    ready_mode = 1;
    ready_percent = 50;
    fill_conn(5);
    drain();

    // words right behind a move of E
    wait_compares_bytes(13);
    whole_window_advance(9, 0);
    whole_window_advance(9, 1);
    held_word_offsets(11);

    // long egress stalls against three connections receiving at full rate
    open_all();
    for (int i = 0; i < 24; i++) begin
      ready_mode = 2;
      for (int j = 0; j < $urandom_range(40, 160); j++) begin
        if (in_queue.size() < 4)
          send(($urandom_range(0, 9) == 0) ? mixed_word(2 * (i % 8), 50) : sender.next_aligned(2 * (i % 8) + j % 2));
        @(posedge clk);
      end
      ready_mode = 0;
      for (int j = 0; j < $urandom_range(20, 120); j++) begin
        if (in_queue.size() < 4)
          send(sender.next_aligned($urandom_range(0, CONNS - 1)));
        @(posedge clk);
      end
    end
    fill_all();
    drain();

    // words in the 64 KB blocks next to E after an OPEN, every connection (test neighbour_blocks); the bench has
    // twelve runs at most, so this run carries that test's case
    deadline_ns += 16000 * period_ns;
    neighbour_blocks_all();
    finish_run(1500);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // UNALIGNED
  // ---------------------------------------------------------------------------------------------------------------

  task automatic test_unaligned();
    int   c;
    dsn_t s;

    deadline_ns = $realtime + 24000 * period_ns;
    for (int c = 0; c < CONNS; c++)
      open_conn(c, {32'($urandom_range(1, 32'hFFFF)), 32'hFFFF_E000 + 32'($urandom_range(0, 63) * 64)});

    // a segment ending at byte 1459 of a block and the next one starting at 1460, at every gap from 0 to 15 cycles
    for (int gap = 0; gap < 16; gap++) begin
      c = gap;
      s = sender.next_dsn[c];
      send_segment(c, s, 1460);
      send_segment(c, s + 1460, 60);
      in_queue[in_queue.size() - 1].gap = gap;
      if (gap % 4 == 3)
        drain();
    end
    drain();

    // segments cut at any byte, all connections, egress pausing at random
    ready_mode = 1;
    ready_percent = 70;
    for (int i = 0; i < 8000; i++) begin
      while (in_queue.size() >= 4)
        @(posedge clk);
      c = $urandom_range(0, CONNS - 1);
      send_in_order(c, $urandom_range(1, 64));
    end
    fill_all();
    drain();

    // in-order words across 64 KB and 2^50 boundaries on every connection (test crossings); the bench has twelve
    // runs at most, so this run carries that test's cases
    ready_mode = 0;
    deadline_ns += 32000 * period_ns;
    crossings();
    finish_run(2000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // ADVANCE
  // ---------------------------------------------------------------------------------------------------------------

  // OOO_RANGES ranges fill the table, a host path word follows E, an in-order word makes it contiguous from E, and
  // the host advances over it.
  task automatic host_keeps_and_advances(int c);
    dsn_t e;
    int   first;
    int   second;
    int   step;
    send_in_order(c, $urandom_range(1, 64));
    fill_conn(c);
    drain();
    e = model.expected[c];
    sender.next_dsn[c] = e;
    first  = $urandom_range(1, 64);
    second = $urandom_range(1, 64);
    step   = first + second + $urandom_range(2, 40);
    for (int k = 1; k <= OOO_RANGES; k++)
      send_at(c, e + dsn_t'(first + step * k), $urandom_range(1, step - 1 > 64 ? 64 : step - 1));
    send_at(c, e + dsn_t'(first), second);
    send_in_order(c, first);
    for (int k = 0; k < 8; k++)
      send(sender.next_aligned((c + 1 + k) % CONNS));
    wait_ingress_idle();
    if (model.range_count[c] != OOO_RANGES || model.expected[c] != e + dsn_t'(first))
      fail($sformatf("bench: advance round on conn %0d left %0d ranges", c, model.range_count[c]));
    drain();
    host_command(CMD_ADVANCE, c, e + dsn_t'(first + second));
  endtask

  task automatic test_advance();
    dsn_t b;
    dsn_t e;
    int   resp;

    deadline_ns = $realtime + 30000 * period_ns;

    // the host keeps two host path words that become contiguous from E, then advances over them
    b = random_base();
    open_conn(2, b);
    send_in_order(2, 64);
    b = b + 64;
    for (int k = 0; k < OOO_RANGES; k++)
      send_at(2, b + 200 + dsn_t'(100 * k), 64);
    send_at(2, b + 64, 64);
    send_at(2, b + 128, 64);
    send_at(2, b + 192, 8);
    send_segment(2, b, 64);
    wait_ingress_idle();
    expect_state(2, b + 64, OOO_RANGES, "host path words kept by the host");
    drain();
    host_command(CMD_ADVANCE, 2, b + 192);
    expect_state(2, b + 264, OOO_RANGES - 1, "ADVANCE over kept bytes");
    drain();

    // out of range: at E, and beyond E + 4096
    e = model.expected[2];
    host_command(CMD_ADVANCE, 2, e);
    host_command(CMD_ADVANCE, 2, e - 64);
    host_command(CMD_ADVANCE, 2, e + WINDOW + 1);
    expect_state(2, e, OOO_RANGES - 1, "ADVANCE outside the window");
    sender.next_dsn[2] = e;
    fill_conn(2);
    drain();

    // the largest step
    e = model.expected[2];
    host_command(CMD_ADVANCE, 2, e + WINDOW);
    expect_state(2, e + WINDOW, 0, "ADVANCE by 4096");
    for (int i = 0; i < 20; i++)
      send_in_order(2, $urandom_range(1, 64));
    drain();

    // ADVANCE written while in-order bytes are still held back by egress
    b = random_base();
    open_conn(9, b);
    ready_mode = 2;
    for (int i = 0; i < 20; i++)
      send(sender.next_aligned(9));
    e = b + 20 * 64;
    send_at(9, e + 300, 64);
    host_command(CMD_ADVANCE, 9, e + 100);
    expect_state(9, e + 100, 1, "ADVANCE behind held bytes");
    wait_clk(60);
    ready_mode = 0;
    for (int i = 0; i < 10; i++)
      send_in_order(9, 64);
    drain();

    // ADVANCE absorbing several ranges at once
    b = random_base();
    open_conn(11, b);
    send_in_order(11, 64);
    e = b + 64;
    for (int k = 1; k < OOO_RANGES; k++)
      send_at(11, e + dsn_t'(20 * k), 10);
    send_at(11, e + dsn_t'(20 * OOO_RANGES), 30);
    wait_ingress_idle();
    host_command(CMD_ADVANCE, 11, e + dsn_t'(20 * OOO_RANGES));
    expect_state(11, e + dsn_t'(20 * OOO_RANGES + 30), 0, "ADVANCE absorbing ranges");
    sender.next_dsn[11] = e + dsn_t'(20 * OOO_RANGES + 30);
    for (int i = 0; i < 8; i++)
      send_in_order(11, $urandom_range(1, 64));

    fill_all();
    drain();
    if (model.full_words != 2)
      fail($sformatf("bench: advance case predicted %0d host path words, meant 2", model.full_words));

    // a command right behind the last words of its connection, still in the pipeline
    open_all();
    for (int i = 0; i < 32; i++) begin
      int c = i % CONNS;
      e = sender.next_dsn[c] + 6 * 64 + dsn_t'($urandom_range(1, 300));
      reg_write(ADDR_CMD_DSN_LO, e[31:0], resp);
      reg_write(ADDR_CMD_DSN_HI, e[63:32], resp);
      cmd_dsn_lo = e[31:0];
      cmd_dsn_hi = e[63:32];
      for (int k = 0; k < 6; k++)
        send(sender.next_aligned(c));
      host_command((i % 4 == 3) ? CMD_CLOSE : CMD_ADVANCE, c, e);
      if (i % 4 == 3)
        open_conn(c, e);
      for (int k = 0; k < 2; k++)
        send_in_order(c, $urandom_range(1, 64));
    end
    drain();

    // In every slice two words of one connection wait for egress, with two duplicates between them. Behind them
    // comes an ADVANCE of the other connection, either at once or right behind an aligned in-order word of that
    // connection. A stalled pipeline keeps its gaps, so the duplicates fill the stages behind the first held word,
    // and the command then meets the second held word, or the in-order word, with no gap.
    for (int i = 0; i < 16; i++) begin
      int held  = 2 * (i % 8) + (i / 8);
      int other = 2 * (i % 8) + 1 - (i / 8);
      open_conn(held, random_base());
      open_conn(other, random_base());
      send_in_order(other, 64);
      drain();
      ready_mode = 2;
      for (int k = 0; k < 64; k++)
        send(sender.next_aligned(held));
      wait_ingress_idle();
      wait_clk(10);
      e = model.expected[held];
      send_at(held, e + 2944, 64);
      send_at(held, e - 200, 64);
      send_at(held, e - 300, 64);
      send_at(held, e + 3968, 64);
      if (i / 8 == 1)
        send(sender.next_aligned(other));
      wait_ingress_idle();
      host_command(CMD_ADVANCE, other, model.expected[other] + dsn_t'($urandom_range(1, 300)));
      wait_clk(30);
      ready_mode = 0;
      send_in_order(other, 64);
      fill_conn(held);
      drain();
    end

    // the same shape at random sizes on every connection, with other traffic alongside
    open_all();
    for (int i = 0; i < 48; i++)
      host_keeps_and_advances($urandom_range(0, CONNS - 1));
    fill_all();
    drain();
    finish_run(300);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // FAIRNESS
  // ---------------------------------------------------------------------------------------------------------------

  int unsigned fair_base;
  int unsigned fair_count [8];
  bit          fair_on = 1'b0;

  always @(posedge clk) begin
    int unsigned k;
    if (fair_on && rst_n && out_valid && out_ready) begin
      k = out_total - fair_base;
      if (k >= 24 && k < 264)
        fair_count[out_desc[3:1]]++;
    end
  end

  // Three slices hold a backlog of 128 words each; over 240 egress words each must get close to a third.
  task automatic fairness_round(int slice_a, int slice_b, int slice_c, int percent);
    int slices [3];
    slices = '{slice_a, slice_b, slice_c};
    for (int k = 0; k < 3; k++) begin
      open_conn(2 * slices[k], random_base());
      open_conn(2 * slices[k] + 1, random_base());
    end
    ready_mode = 2;
    for (int i = 0; i < 64; i++)
      for (int k = 0; k < 3; k++) begin
        send(sender.next_aligned(2 * slices[k]));
        send(sender.next_aligned(2 * slices[k] + 1));
      end
    wait_ingress_idle();
    wait_clk(30);
    for (int k = 0; k < 8; k++)
      fair_count[k] = 0;
    fair_base = out_total;
    fair_on   = 1;
    ready_mode    = (percent >= 100) ? 0 : 1;
    ready_percent = percent;
    while (out_total - fair_base < 264)
      @(posedge clk);
    fair_on = 0;
    for (int k = 0; k < 3; k++)
      if (fair_count[slices[k]] < 76 || fair_count[slices[k]] > 84)
        fail($sformatf("slice %0d got %0d of 240 egress words with three slices busy", slices[k],
                       fair_count[slices[k]]));
    ready_mode = 0;
    drain();
  endtask

  task automatic test_fairness();
    deadline_ns = $realtime + 8000 * period_ns;
    fair_on = 0;
    fairness_round(0, 1, 2, 100);
    fairness_round(6, 7, 0, 60);
    fairness_round(3, 4, 5, 100);
    fairness_round(1, 6, 3, 40);
    finish_run(1000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTERS
  // ---------------------------------------------------------------------------------------------------------------

  int busy_refused;
  int busy_accepted;

  // A CMD write and a CMD_STATUS read in the same cycle: the read shows busy from before the write, which decides
  // the write's response. No word moves meanwhile, so an accepted command applies to the model at once.
  task automatic command_pair(int code, int c, output int write_resp, output bit [31:0] status);
    int        read_resp;
    longint    write_cycle;
    longint    read_cycle;
    realtime   read_time;
    bit [31:0] command;
    command = {24'd0, 4'(c), 2'd0, 2'(code)};
    fork
      axi_write(ADDR_CMD, command, write_resp, 0, 0, -1, 0, write_cycle);
      axi_read(ADDR_CMD_STATUS, status, read_resp, -1, 0, read_cycle, read_time);
    join
    if (write_resp == RESP_OKAY)
      apply_command(code, c, {cmd_dsn_hi, cmd_dsn_lo});
    if (write_cycle != read_cycle) begin
      note("CMD write and CMD_STATUS read were accepted in different cycles");
      return;
    end
    if (status[0] && write_resp != RESP_SLVERR)
      fail($sformatf("CMD written while busy answered %0d", write_resp));
    if (!status[0] && status[1] && write_resp != RESP_OKAY)
      fail($sformatf("CMD written while idle answered %0d", write_resp));
    if (status[0])
      busy_refused++;
    else
      busy_accepted++;
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] status;
    int        resp;
    int        read_resp;
    longint    write_cycle;
    longint    read_cycle;
    realtime   read_time;
    dsn_t      e;

    deadline_ns = $realtime + 20000 * period_ns;
    busy_refused  = 0;
    busy_accepted = 0;

    // read-only and reserved contents
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
    reg_write(ADDR_ID, 32'hFFFF_FFFF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write to ID answered %0d", resp));
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS at rest");

    // read-write registers, full words whatever the strobes
    for (int i = 0; i < 8; i++) begin
      cmd_dsn_lo = $urandom;
      cmd_dsn_hi = $urandom;
      if (i == 0) begin
        cmd_dsn_lo = 32'hFFFF_FFFF;
        cmd_dsn_hi = 32'hFFFF_FFFF;
      end
      reg_write(ADDR_CMD_DSN_LO, cmd_dsn_lo, resp);
      reg_write(ADDR_CMD_DSN_HI, cmd_dsn_hi, resp);
      expect_read(ADDR_CMD_DSN_LO, cmd_dsn_lo, RESP_OKAY, "CMD_DSN_LO");
      expect_read(ADDR_CMD_DSN_HI, cmd_dsn_hi, RESP_OKAY, "CMD_DSN_HI");
    end

    // write address ahead of write data and behind it
    cmd_dsn_hi = $urandom;
    axi_write(ADDR_CMD_DSN_HI, cmd_dsn_hi, resp, 3, 0, 2, 0, write_cycle);
    expect_read(ADDR_CMD_DSN_HI, cmd_dsn_hi, RESP_OKAY, "CMD_DSN_HI, data first");
    cmd_dsn_lo = $urandom;
    axi_write(ADDR_CMD_DSN_LO, cmd_dsn_lo, resp, 0, 4, 0, 0, write_cycle);
    expect_read(ADDR_CMD_DSN_LO, cmd_dsn_lo, RESP_OKAY, "CMD_DSN_LO, address first");

    // unmapped addresses read 0 and ignore writes
    for (int a = 0; a < 256; a += 4) begin
      if (a == 0 || (a >= 8'h10 && a <= 8'h1C) || (a >= 8'h40 && a <= 8'h58) || a == 8'h60)
        continue;
      reg_write(8'(a), $urandom | 32'h1, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("write to unmapped %02h answered %0d", a, resp));
      expect_read(8'(a), 0, RESP_OKAY, "unmapped address");
    end
    expect_read(ADDR_CMD_DSN_LO, cmd_dsn_lo, RESP_OKAY, "CMD_DSN_LO after unmapped writes");
    expect_read(ADDR_CMD_DSN_HI, cmd_dsn_hi, RESP_OKAY, "CMD_DSN_HI after unmapped writes");
    expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS after unmapped writes");

    // writes to counters are ignored
    for (int a = 8'h40; a <= 8'h60; a += 4) begin
      reg_write(8'(a), 32'h1234_5678, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("write to counter %02h answered %0d", a, resp));
    end
    check_counters();
    check_pt_words();

    // a read and a write in the same cycle
    for (int i = 0; i < 4; i++) begin
      old_value = (i % 2 == 0) ? cmd_dsn_lo : cmd_dsn_hi;
      new_value = $urandom;
      fork
        axi_write((i % 2 == 0) ? ADDR_CMD_DSN_LO : ADDR_CMD_DSN_HI, new_value, resp, 0, 0, -1, 0, write_cycle);
        axi_read((i % 2 == 0) ? ADDR_CMD_DSN_LO : ADDR_CMD_DSN_HI, data, read_resp, -1, 0, read_cycle, read_time);
      join
      if (write_cycle == read_cycle && data != old_value)
        fail($sformatf("read in the cycle of a write returned %08h, expected the old %08h", data, old_value));
      if (write_cycle < read_cycle && data != new_value)
        fail("read after a write returned the old value");
      if (write_cycle > read_cycle && data != old_value)
        fail("read before a write returned the new value");
      if (write_cycle != read_cycle)
        note("read and write were not accepted in the same cycle");
      if (i % 2 == 0)
        cmd_dsn_lo = new_value;
      else
        cmd_dsn_hi = new_value;
    end

    // commands while busy: an ADVANCE to E changes nothing, and a CLOSE that slips through shows later
    open_conn(9, random_base());
    send_in_order(9, 64);
    wait_ingress_idle();
    e = model.expected[9];
    reg_write(ADDR_CMD_DSN_LO, e[31:0], resp);
    reg_write(ADDR_CMD_DSN_HI, e[63:32], resp);
    cmd_dsn_lo = e[31:0];
    cmd_dsn_hi = e[63:32];
    for (int i = 0; i < 6; i++) begin
      open_conn(10, random_base());
      send_in_order(10, 64);
      wait_ingress_idle();
      reg_write(ADDR_CMD_DSN_LO, e[31:0], resp);
      reg_write(ADDR_CMD_DSN_HI, e[63:32], resp);
      cmd_dsn_lo = e[31:0];
      cmd_dsn_hi = e[63:32];
      command_pair(CMD_ADVANCE, 9, resp, status);
      command_pair(CMD_CLOSE, 10, resp, status);
      wait_not_busy();
      send_in_order(10, 64);
      drain();
    end

    // the same with the ingress path blocked by a full egress
    open_conn(0, random_base());
    open_conn(1, random_base());
    open_conn(10, random_base());
    send_in_order(10, 64);
    wait_ingress_idle();
    reg_write(ADDR_CMD_DSN_LO, e[31:0], resp);
    reg_write(ADDR_CMD_DSN_HI, e[63:32], resp);
    cmd_dsn_lo = e[31:0];
    cmd_dsn_hi = e[63:32];
    ready_mode = 2;
    for (int i = 0; i < 150; i++) begin
      send(sender.next_aligned(0));
      send(sender.next_aligned(1));
    end
    wait_clk(200);
    command_pair(CMD_ADVANCE, 9, resp, status);
    command_pair(CMD_CLOSE, 10, resp, status);
    command_pair(CMD_CLOSE, 10, resp, status);
    ready_mode = 0;
    wait_not_busy();
    if (busy_refused == 0)
      fail("no CMD write met busy, so the SLVERR case was not reached");
    send_in_order(10, 64);
    drain();

    // every counter moves
    open_all(2, 8);
    poll_stop = 0;
    fork
      poll_counters();
    join_none
    traffic_stop = 0;
    traffic_in_order_percent = 60;
    ready_mode = 1;
    ready_percent = 80;
    fork
      run_traffic(0, 9);
    join_none
    wait_clk(5000);
    traffic_stop = 1;
    poll_stop = 1;
    begin
      in_word_t w;
      w = sender.crafted(15, 0, 64'h10_0000_0000, 64, 32'h0, 32'h0, 32'h0);
      send(w);
    end
    wait_clk(10);
    fill_all();
    drain();
    if (model.dup_words == 0 || model.trim_words == 0 || model.oow_words == 0 || model.drop_words == 0)
      fail("bench: register run left a counter at 0");
    finish_run(1000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CORE RESET
  // ---------------------------------------------------------------------------------------------------------------

  task automatic reopen_and_run(int words, int last = 7);
    open_all(0, last);
    traffic_stop = 0;
    fork
      run_traffic(0, last);
    join_none
    wait_clk(words);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    @(posedge clk);
  endtask

  task automatic test_reset_core();
    bit [31:0]   data;
    int          resp;
    int          write_resp;
    longint      accepted;
    realtime     accepted_time;
    in_word_t    w;

    deadline_ns = $realtime + 30000 * period_ns;
    traffic_in_order_percent = 70;
    pt_percent = 50;
    ready_mode = 1;
    ready_percent = 80;

    // alone, in mid-traffic, at the minimum length; the word on in_ is held through the reset
    reopen_and_run(300);
    pulse_core_reset(16);
    stop_traffic();
    in_queue.delete();
    wait_in_ready();
    wait_core_ready();
    expect_read(ADDR_CMD_DSN_LO, cmd_dsn_lo, RESP_OKAY, "CMD_DSN_LO after core reset");
    expect_read(ADDR_CMD_DSN_HI, cmd_dsn_hi, RESP_OKAY, "CMD_DSN_HI after core reset");
    drain();
    check_counters();

    // registers while the core domain is in reset
    fork
      begin
        assert_core_reset();
        release_core_reset(120);
      end
      begin
        wait_clk(40);
        expect_read(ADDR_CMD_STATUS, 32'h0, RESP_OKAY, "CMD_STATUS during core reset");
        expect_read(ADDR_IN_WORDS, 0, RESP_SLVERR, "counter read during core reset");
        expect_read(ADDR_DROP_WORDS, 0, RESP_SLVERR, "counter read during core reset");
        reg_write(ADDR_CMD, {24'd0, 4'd3, 2'd0, 2'(CMD_OPEN)}, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("CMD written while core_ready was 0 answered %0d", resp));
        check_pt_words();
      end
    join
    wait_in_ready();
    wait_core_ready();
    expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS after core reset");
    w = sender.crafted(3, 0, 64'h10_0000_0000, 64, 32'h0, 32'h0, 32'h0);
    send(w);
    drain();
    check_counters();

    // a counter read and an OPEN in flight, with the reset at each clk cycle from before the request to after it
    for (int k = 0; k < 14; k++) begin
      reopen_and_run(60, 1);
      stop_traffic();
      in_words_held = 0;
      fork
        begin
          axi_read(ADDR_IN_WORDS, data, resp, -1, 0, accepted, accepted_time);
          if (resp == RESP_SLVERR && data != 0)
            fail($sformatf("SLVERR counter read returned %0d", data));
          if (resp == RESP_OKAY && data > in_words_held && data > model.in_words)
            fail($sformatf("counter read across a core reset returned %0d, above %0d", data, in_words_held));
          if (resp == RESP_LOST)
            fail("counter read lost in a core reset");
        end
        axi_write(ADDR_CMD, {24'd0, 4'(8 + k % 8), 2'd0, 2'(CMD_OPEN)}, write_resp, 0, 0, -1, 0, accepted);
        begin
          wait_clk(k);
          pulse_core_reset(16);
        end
      join
      wait_in_ready();
      wait_core_ready();
      expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS after a command cut by core reset");
      w = sender.crafted(8 + k % 8, 0, 64'h10_0000_0000, 64, 32'h0, 32'h0, 32'h0);
      send(w);
      drain(300);
    end

    // a command waiting in its slice behind held bytes, then the reset
    open_conn(5, random_base());
    ready_mode = 2;
    for (int i = 0; i < 30; i++)
      send(sender.next_aligned(5));
    wait_ingress_idle();
    reg_write(ADDR_CMD, {24'd0, 4'd5, 2'd0, 2'(CMD_CLOSE)}, resp);
    wait_clk(10);
    pulse_core_reset(16);
    ready_mode = 0;
    wait_in_ready();
    wait_core_ready();
    expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS after a waiting command was dropped");

    // CMD written again and again while the core domain leaves reset: each refused write has no effect, the last
    // one before core_ready rises included, so the OPEN accepted before the reset must not come back
    // Reset lengths one clk cycle apart put the rise of core_ready at every phase of the write loop.
    for (int t = 0; t < 12; t++) begin
      open_conn(5, random_base());
      send_in_order(5, 64);
      drain();
      fork
        pulse_core_reset(16 + t);
        begin
          int resp;
          wait_clk(8);
          for (int i = 0; i < 300; i++) begin
            reg_write(ADDR_CMD, {24'd0, 4'd7, 2'd0, 2'(CMD_CLOSE)}, resp);
            if (resp == RESP_OKAY)
              break;
          end
          if (resp != RESP_OKAY)
            fail("CMD writes were refused long after the core reset");
        end
      join
      wait_in_ready();
      wait_not_busy();
      send(sender.crafted(5, 0, 64'h10_0000_0000, 64, 32'h0, 32'h0, 32'h0));
      drain();
    end

    // Every DSS table entry gets a mapping in the first opening after a core reset, then a second reset and
    // opening; no subflow may keep a mapping across either.
    ready_mode = 0;
    pulse_core_reset(16);
    wait_in_ready();
    wait_core_ready();
    open_all();
    for (int c = 0; c < CONNS; c++)
      map_every_subflow(c);
    drain();
    pulse_core_reset(16);
    wait_in_ready();
    wait_core_ready();
    open_all();
    for (int c = 0; c < CONNS; c++)
      for (int f = 0; f < SUBFLOWS; f++)
        send(sender.unmapped(c, f));
    drain();

    // the same across one opening, and across up to eight
    for (int c = 0; c < CONNS; c++)
      map_every_subflow(c);
    drain();
    open_all();
    for (int c = 0; c < CONNS; c++)
      for (int f = 0; f < SUBFLOWS; f++)
        send(sender.unmapped(c, f));
    drain();
    map_every_subflow(6);
    drain();
    for (int k = 0; k < 8; k++) begin
      open_conn(6, random_base());
      for (int f = 0; f < SUBFLOWS; f++)
        send(sender.unmapped(6, f));
    end
    drain();
    check_counters();

    reopen_and_run(300);
    stop_traffic();
    fill_all();
    drain();
    finish_run(200);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER RESET
  // ---------------------------------------------------------------------------------------------------------------

  longint reg_rise_cycle;

  always @(posedge reg_clk)
    if (reg_rst_n && reg_high == 1)
      reg_rise_cycle = reg_cycle;

  // A CLOSE whose write was cut by a register reset may or may not have reached the core domain. One in-order word
  // settles it: either it leaves at egress or it is counted in DROP_WORDS, and the model follows.
  task automatic settle_close(int c);
    bit [31:0] data;
    int        resp;
    dsn_t      released;
    send(sender.next_aligned(c));
    wait_ingress_idle();
    wait_clk(80);
    released = model.release_next[c];
    reg_read(ADDR_DROP_WORDS, data, resp);
    if (model.drained(c) && data == model.drop_words) begin
      note($sformatf("conn %0d stayed open", c));
    end else if (!model.drained(c) && data == model.drop_words + 1) begin
      note($sformatf("conn %0d was closed", c));
      model.open_flag[c] = 0;
      model.expected[c]  = released;
      model.drop_words++;
    end else begin
      fail($sformatf("conn %0d after a cut CLOSE: released %0d, DROP_WORDS %0d, model %0d", c, model.drained(c),
                     data, model.drop_words));
    end
  endtask

  task automatic test_reset_reg();
    bit [31:0] data;
    int        resp;
    int        read_resp;
    longint    write_cycle;
    longint    read_cycle;
    realtime   read_time;
    bit [31:0] value;

    deadline_ns = $realtime + 16000 * period_ns;
    pt_percent = 40;
    traffic_in_order_percent = 75;
    ready_mode = 1;
    ready_percent = 85;

    // alone, in mid-traffic, with a write and a read held through the reset
    reopen_and_run(100);
    value = $urandom;
    fork
      pulse_reg_reset(8);
      begin
        @(negedge reg_rst_n);
        repeat (5)
          @(posedge reg_clk);
        axi_write(ADDR_CMD_DSN_LO, value, resp, 0, 0, -1, 1, write_cycle);
      end
      begin
        @(negedge reg_rst_n);
        repeat (5)
          @(posedge reg_clk);
        axi_read(ADDR_ID, data, read_resp, -1, 1, read_cycle, read_time);
      end
    join
    if (resp != RESP_OKAY || write_cycle < reg_rise_cycle || write_cycle > reg_rise_cycle + 4)
      fail($sformatf("held write accepted %0d cycles after register reset, resp %0d", write_cycle - reg_rise_cycle,
                     resp));
    if (read_resp != RESP_OKAY || data != ID_VALUE || read_cycle < reg_rise_cycle || read_cycle > reg_rise_cycle + 4)
      fail($sformatf("held read accepted %0d cycles after register reset, data %08h", read_cycle - reg_rise_cycle,
                     data));
    cmd_dsn_lo = value;
    cmd_dsn_hi = 0;
    expect_read(ADDR_CMD_DSN_LO, cmd_dsn_lo, RESP_OKAY, "CMD_DSN_LO written after register reset");
    expect_read(ADDR_CMD_DSN_HI, 0, RESP_OKAY, "CMD_DSN_HI cleared by register reset");
    stop_traffic();
    drain();
    check_counters();

    // a write and a read in flight, with the reset at each reg_clk cycle of the transfer
    for (int k = 0; k < 10; k++) begin
      fork
        axi_write(ADDR_CMD_DSN_HI, $urandom | 32'h1, resp, k % 3, 0, -1, 0, write_cycle);
        begin
          axi_read(ADDR_ID, data, read_resp, k % 4, 0, read_cycle, read_time);
          if (read_resp != RESP_LOST && data != ID_VALUE)
            fail($sformatf("ID read across a register reset returned %08h", data));
        end
        begin
          repeat (k)
            @(posedge reg_clk);
          pulse_reg_reset(8);
        end
      join
      cmd_dsn_lo = 0;
      cmd_dsn_hi = 0;
      expect_read(ADDR_CMD_DSN_HI, 0, RESP_OKAY, "CMD_DSN_HI after register reset");
      expect_read(ADDR_CMD_DSN_LO, 0, RESP_OKAY, "CMD_DSN_LO after register reset");
      expect_read(ADDR_CMD_STATUS, 32'h2, RESP_OKAY, "CMD_STATUS after register reset");
    end

    // a counter read in flight
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          axi_read(ADDR_IN_WORDS, data, read_resp, 2, 0, read_cycle, read_time);
          if (read_resp == RESP_OKAY && data > model.in_words)
            fail($sformatf("IN_WORDS across a register reset returned %0d", data));
        end
        begin
          repeat (k)
            @(posedge reg_clk);
          pulse_reg_reset(8);
        end
      join
    end
    check_counters();

    // a CLOSE in flight, the reset falling from before the request to after its response
    for (int k = 0; k < 12; k++) begin
      open_conn(8 + k % 8, random_base());
      send_in_order(8 + k % 8, 64);
      drain();
      reg_write(ADDR_CMD_DSN_LO, 0, resp);
      fork
        begin
          repeat (6)
            @(posedge reg_clk);
          axi_write(ADDR_CMD, {24'd0, 4'(8 + k % 8), 2'd0, 2'(CMD_CLOSE)}, resp, 0, 0, -1, 0, write_cycle);
        end
        begin
          repeat (k)
            @(posedge reg_clk);
          pulse_reg_reset(8);
        end
      join
      cmd_dsn_lo = 0;
      cmd_dsn_hi = 0;
      wait_not_busy();
      settle_close(8 + k % 8);
    end

    reopen_and_run(300);
    stop_traffic();
    fill_all();
    drain();
    finish_run(200);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // PASS-THROUGH RESET
  // ---------------------------------------------------------------------------------------------------------------

  realtime pt_fall_time;
  realtime pt_rise_time;
  realtime pt_last_rise;
  bit      pt_frozen_known;
  int unsigned pt_frozen_value;
  int unsigned pt_last_read;
  int      pt_reads_frozen;
  int      pt_reads_live;
  bit      pt_reader_stop;

  task automatic pt_reset_pulse(real phase_ns, int cycles = 16, bit words_in_reset = 0);
    @(posedge pt_clk);
    #(phase_ns);
    pt_rst_n = 0;
    pt_fall_time = $realtime;
    pt_frozen_known = 0;
    if (words_in_reset) begin
      repeat (4)
        @(posedge pt_clk);
      pt_in_reset_words = 1;
      repeat (cycles - 7)
        @(posedge pt_clk);
      pt_in_reset_words = 0;
      repeat (2)
        @(posedge pt_clk);
      #(phase_ns);
    end else begin
      #(cycles * 1.0);
    end
    pt_rise_time = $realtime;
    pt_rst_n = 1;
  endtask

  // PT_WORDS read while the counter moves in every pt_clk cycle and the pass-through reset comes and goes. Margin
  // of 12 ns covers the synchronizers in both directions.
  task automatic pt_reader();
    bit [31:0] data;
    int        resp;
    longint    read_cycle;
    realtime   read_time;
    realtime   done_time;
    int unsigned bound;
    while (!pt_reader_stop) begin
      axi_read(ADDR_PT_WORDS, data, resp, 0, 0, read_cycle, read_time);
      done_time = $realtime;
      if (resp != RESP_OKAY) begin
        fail($sformatf("PT_WORDS read answered %0d", resp));
        continue;
      end
      bound = pt_presented > pt_old_bound ? pt_presented : pt_old_bound;
      if (data > bound)
        fail($sformatf("PT_WORDS read %0d, more than the counter ever held (%0d)", data, bound));
      if (pt_fall_time <= read_time && pt_rise_time < pt_fall_time) begin
        if (read_time >= pt_fall_time + 12.0) begin
          pt_reads_frozen++;
          if (!pt_frozen_known) begin
            pt_frozen_known = 1;
            pt_frozen_value = data;
            if (data < pt_last_read || data > pt_old_bound)
              fail($sformatf("PT_WORDS during reset %0d, outside [%0d, %0d]", data, pt_last_read, pt_old_bound));
          end else if (data != pt_frozen_value) begin
            fail($sformatf("PT_WORDS changed during pass-through reset: %0d then %0d", pt_frozen_value, data));
          end
        end
      end else if (pt_rise_time > pt_fall_time && read_time >= pt_rise_time + 12.0) begin
        pt_reads_live++;
        if (pt_last_rise != pt_rise_time) begin
          pt_last_rise = pt_rise_time;
          pt_last_read = 0;
        end
        if (data < pt_last_read)
          fail($sformatf("PT_WORDS went back from %0d to %0d", pt_last_read, data));
        if (data > pt_presented)
          fail($sformatf("PT_WORDS read %0d after reset, only %0d words presented", data, pt_presented));
        pt_last_read = data;
      end
    end
  endtask

  task automatic test_reset_pt();
    deadline_ns = $realtime + 9000 * period_ns;
    traffic_in_order_percent = 80;
    reopen_and_run(50);

    // alone, in mid-traffic, at several phases; the first permitted word follows each
    pt_percent = 70;
    for (int i = 0; i < 6; i++) begin
      #(20.0 + 3.3 * i);
      pt_reset_pulse(0.05 + 0.15 * i);
    end

    // words presented during the reset are not forwarded
    for (int i = 0; i < 3; i++) begin
      #(30.0);
      pt_reset_pulse(0.2 + 0.3 * i, 20, 1);
    end
    if (pt_never_presented == 0)
      fail("bench: no word was presented during a pass-through reset");

    // PT_WORDS read across resets at every phase against reg_clk, the counter moving in every cycle
    pt_percent = 100;
    pt_last_read = 0;
    pt_reads_frozen = 0;
    pt_reads_live = 0;
    pt_reader_stop = 0;
    pt_rise_time = $realtime;
    pt_last_rise = pt_rise_time;
    pt_fall_time = 0;
    #(40.0);
    fork
      pt_reader();
    join_none
    for (int i = 0; i < 24; i++) begin
      #(40.0 + 0.139 * i);
      pt_reset_pulse(0.061 * i, (i % 2 == 0) ? 16 + i % 3 : 48);
    end
    #(60.0);
    pt_reader_stop = 1;
    #(30.0);
    if (pt_reads_frozen < 8 || pt_reads_live < 16)
      fail($sformatf("bench: only %0d PT_WORDS reads fell inside resets and %0d outside", pt_reads_frozen,
                     pt_reads_live));

    stop_traffic();
    pt_percent = 30;
    fill_all();
    drain();
    finish_run(100);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // ALL RESETS
  // ---------------------------------------------------------------------------------------------------------------

  task automatic test_reset_all();
    bit [31:0] data;
    int        resp;
    int        read_resp;
    longint    write_cycle;
    longint    read_cycle;
    realtime   read_time;

    deadline_ns = $realtime + 16000 * period_ns;
    traffic_in_order_percent = 70;
    pt_percent = 50;
    ready_mode = 1;
    ready_percent = 75;

    for (int i = 0; i < 5; i++) begin
      reopen_and_run(150 + 40 * i);
      fork
        begin
          #(0.37 * i);
          pulse_core_reset(16 + (i == 4 ? 40 : 0));
        end
        begin
          #(0.53 * i);
          pulse_reg_reset(8 + (i == 4 ? 20 : 0));
        end
        begin
          #(0.29 * i);
          pt_reset_pulse(0.1 * i, 16 + (i == 4 ? 30 : 0));
        end
        begin
          @(negedge reg_rst_n);
          repeat (5)
            @(posedge reg_clk);
          axi_write(ADDR_CMD_DSN_HI, 32'h00C0_FFEE + i, resp, 0, 0, -1, 1, write_cycle);
          if (resp != RESP_OKAY || write_cycle > reg_rise_cycle + 4)
            fail($sformatf("held write after all resets: resp %0d, %0d cycles late", resp,
                           write_cycle - reg_rise_cycle));
        end
        begin
          @(negedge reg_rst_n);
          repeat (5)
            @(posedge reg_clk);
          axi_read(ADDR_ID, data, read_resp, -1, 1, read_cycle, read_time);
          if (read_resp != RESP_OKAY || data != ID_VALUE || read_cycle > reg_rise_cycle + 4)
            fail("held ID read after all resets");
        end
      join
      stop_traffic();
      in_queue.delete();
      cmd_dsn_lo = 0;
      cmd_dsn_hi = 32'h00C0_FFEE + i;
      wait_in_ready();
      wait_core_ready();
      expect_read(ADDR_CMD_DSN_HI, cmd_dsn_hi, RESP_OKAY, "CMD_DSN_HI written after all resets");
      expect_read(ADDR_CMD_DSN_LO, 0, RESP_OKAY, "CMD_DSN_LO after all resets");
      drain();
      check_counters();
      check_pt_words();
    end

    // resets one after another, overlapping
    fork
      pulse_core_reset(20);
      begin
        wait_clk(7);
        pulse_reg_reset(9);
      end
      begin
        wait_clk(12);
        pt_reset_pulse(0.45, 17);
      end
    join
    wait_in_ready();
    wait_core_ready();
    reopen_and_run(300);
    stop_traffic();
    fill_all();
    drain();
    finish_run(200);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // RANDOM
  // ---------------------------------------------------------------------------------------------------------------

  task automatic test_random();
    int   c;
    dsn_t e;

    deadline_ns = $realtime + 60000 * period_ns;
    open_all();
    pt_percent = 30;
    ready_mode = 1;
    poll_stop = 0;
    fork
      poll_counters();
    join_none
    for (int i = 0; i < 12000; i++) begin
      if (i % 100 == 0)
        ready_percent = $urandom_range(30, 100);
      while (in_queue.size() >= 4)
        @(posedge clk);
      c = $urandom_range(0, CONNS - 1);
      send(mixed_word(c, 65), ($urandom_range(0, 9) == 0) ? $urandom_range(1, 6) : 0);

      if (i % 500 == 250) begin
        c = $urandom_range(0, CONNS - 1);
        wait_ingress_idle();
        e = model.expected[c];
        case ($urandom_range(0, 2))
          0: host_command(CMD_ADVANCE, c, e + dsn_t'($urandom_range(1, 4096)));
          1: host_command(CMD_ADVANCE, c, e + dsn_t'($urandom_range(4097, 9000)));
          default: begin
            host_command(CMD_CLOSE, c, 0);
            for (int j = 0; j < 3; j++)
              send_in_order(c, 64);
            wait_ingress_idle();
            open_conn(c, e - dsn_t'($urandom_range(0, 5000)));
          end
        endcase
      end
    end
    poll_stop = 1;
    fill_all();
    drain();
    finish_run(2500);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // FAR DUPLICATE
  // ---------------------------------------------------------------------------------------------------------------

  // Two in-order words of 64 bytes start at the same byte offset, which is not a multiple of 8, so each carries the
  // bytes below its start position in the straddle bank into the next ring word. Right behind them comes a
  // duplicate whose end lies 32,705 to 32,768 bytes below E and whose ring word meets the carried bank at another
  // address, so the bank conflict holds it one cycle in the update stage while the first word's advance is taken
  // off its offsets. The end offset is saturated at 16 KB, which keeps it below E there; an end offset left at its
  // full value would wrap past -32768 and send the duplicate to the host path as an out-of-window word.
  task automatic duplicate_behind_carries(int c);
    dsn_t        b = random_base() + dsn_t'(8 * $urandom_range(0, 7) + $urandom_range(1, 7));
    dsn_t        far_end;
    int unsigned dup;
    int unsigned oow;

    open_conn(c, b);
    hold_slice(c ^ 1);
    dup = model.dup_words;
    oow = model.oow_words;
    send_in_order(c, 64);
    send_in_order(c, 64);
    // its own mapping on a subflow that the sender does not use, since the subflow's mapping starts above it
    far_end = b - 64'd32768 + dsn_t'($urandom_range(0, 63));
    send(sender.crafted(c, 31, far_end - 64, 64, far_end[31:0] - 32'd64, 32'h5A5A_0000, 32'h5A5A_0000));
    release_slice();
    wait_ingress_idle();
    expect_state(c, b + 128, 0, "duplicate 32 KB below E behind two carrying words");
    if (model.dup_words != dup + 1 || model.oow_words != oow)
      fail($sformatf("bench: far duplicate case predicted %0d duplicates and %0d out-of-window words, meant 1 and 0",
                     model.dup_words - dup, model.oow_words - oow));
    drain(400);
    check_counter(ADDR_DUP_WORDS, model.dup_words, "DUP_WORDS after a duplicate 32 KB below E");
    check_counter(ADDR_OOW_WORDS, model.oow_words, "OOW_WORDS after a duplicate 32 KB below E");
  endtask

  // every connection in turn, the other connection of its slice holding the pipeline
  task automatic far_duplicates();
    for (int c = 0; c < CONNS; c++)
      duplicate_behind_carries(c);
  endtask

  task automatic test_far_duplicate();
    deadline_ns = $realtime + 12000 * period_ns;
    far_duplicates();
    finish_run(1000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // NEIGHBOUR BLOCKS
  // ---------------------------------------------------------------------------------------------------------------

  // Words in the 64 KB blocks on either side of E's, sent right after an OPEN, before E has moved. Until E's upper
  // part first carries, the trimmer matches a word's upper part against E[63:16] + 1 and E[63:16] - 1 as built from
  // the OPEN's DSN, and the lap of the low difference together with the neighbour matched gives the offset's sign.
  // Each connection is opened twice, with E[15:0] in its lowest and highest quarters, so that every neighbour block
  // is reached at both laps: a word 96 to 128 KB above E matches E[63:16] + 1 with the low difference at or above
  // 2^15, and a word 96 to 128 KB below E matches E[63:16] - 1 with the low difference below -2^15. Every word below
  // E is a duplicate and every word past E + 4096 is out of window; words that would be stored are not sent. The
  // first OPEN of every fourth connection has E[39:16] at 0 and the second of the next has it all ones, so that the
  // neighbours borrow from and carry into E[63:40]. Each word carries its own mapping, on a subflow that the sender
  // does not use, since a word below the mapping of a sender's subflow cannot be named by it.
  task automatic neighbour_blocks(int c);
    dsn_t        b;
    dsn_t        s;
    int          n;
    int unsigned dup;
    int unsigned oow;
    int unsigned want_dup;
    int unsigned want_oow;

    for (int half = 0; half < 2; half++) begin
      b = random_base();
      b[15:0] = half ? 16'hC000 + 16'(64 * $urandom_range(0, 254)) : 16'(64 * $urandom_range(0, 255));
      if (half == 0 && c % 4 == 0)
        b[39:16] = 24'h00_0000;
      if (half == 1 && c % 4 == 1)
        b[39:16] = 24'hFF_FFFF;
      if (b[63:40] == 0)
        b[63:40] = 24'd1;
      open_conn(c, b);
      dup = model.dup_words;
      oow = model.oow_words;
      want_dup = 0;
      want_oow = 0;
      for (int up = -1; up <= 1; up += 2) begin
        for (int k = 0; k < 8; k++) begin
          s = ((((b >> 16) + dsn_t'(up)) << 16) | dsn_t'(k * 16'h2000 + 64 * $urandom_range(0, 126))) +
              dsn_t'($urandom_range(0, 63));
          n = $urandom_range(1, 64);
          if (s + dsn_t'(n) <= b)
            want_dup++;
          else if (s + dsn_t'(n) > b + WINDOW)
            want_oow++;
          else
            continue;
          send(sender.crafted(c, 31, s, n, s[31:0], 32'h6B6B_0000, 32'h6B6B_0000));
        end
      end
      wait_ingress_idle();
      expect_state(c, b, 0, "words in the 64 KB blocks next to E after an OPEN");
      if (model.dup_words - dup != want_dup || model.oow_words - oow != want_oow)
        fail($sformatf("bench: neighbour block case predicted %0d duplicates and %0d out-of-window words, %s",
                       model.dup_words - dup, model.oow_words - oow, $sformatf("meant %0d and %0d", want_dup,
                       want_oow)));
      drain(1000);
    end
  endtask

  // every connection in turn, then the counters
  task automatic neighbour_blocks_all();
    for (int c = 0; c < CONNS; c++)
      neighbour_blocks(c);
    check_counter(ADDR_DUP_WORDS, model.dup_words, "DUP_WORDS after words in the blocks next to E");
    check_counter(ADDR_OOW_WORDS, model.oow_words, "OOW_WORDS after words in the blocks next to E");
  endtask

  task automatic test_neighbour_blocks();
    deadline_ns = $realtime + 16000 * period_ns;
    neighbour_blocks_all();
    finish_run(200);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CROSSINGS
  // ---------------------------------------------------------------------------------------------------------------

  // Every connection is opened a few words below a 64 KB boundary and receives in-order words of 64 bytes that
  // straddle their 64-byte blocks, until E has crossed that boundary and the next one. After the first crossing the
  // upper neighbour of E[63:16] comes from the copy stored at the carry, E[63:16] + 2 from before it, whose bit 19
  // (DSN bit 35) is 1 here and random elsewhere. The word that crosses the second boundary ends in that neighbour's
  // 64 KB block while E is still below it, so its end is placed by that copy alone.
  task automatic crossings_64k();
    dsn_t        upper;
    dsn_t        goal [CONNS];
    bit          busy;
    int unsigned oow = model.oow_words;
    int unsigned full = model.full_words;

    for (int c = 0; c < CONNS; c++) begin
      upper = (dsn_t'($urandom_range(1, 32'h7FFF_FFFF)) << 16) | dsn_t'($urandom_range(0, 65535)) | (dsn_t'(1) << 19);
      open_conn(c, ((upper - 1) << 16) - dsn_t'(64 * $urandom_range(0, 3) + $urandom_range(1, 63)));
      goal[c] = (upper << 16) + 64;
    end
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < CONNS; c++) begin
        if (sender.next_dsn[c] < goal[c]) begin
          while (in_queue.size() >= 4)
            @(posedge clk);
          send_in_order(c, 64);
          busy = 1;
        end
      end
    end
    drain();
    for (int c = 0; c < CONNS; c++)
      expect_state(c, sender.next_dsn[c], 0, "in-order words across two 64 KB boundaries");
    if (model.oow_words != oow || model.full_words != full)
      fail($sformatf("bench: crossing case predicted %0d out-of-window and %0d table-full words, meant none",
                     model.oow_words - oow, model.full_words - full));
  endtask

  // Every connection is opened up to 4 KB below a 2^50 boundary, so the mappings that its first words announce have
  // DSN bits 49 to 34 all set, and the in-order words that cross the boundary on such a mapping carry from bit 34
  // into bit 50 when the DSS adds their offset.
  task automatic crossings_2p50();
    dsn_t boundary [CONNS];
    bit   busy;

    for (int c = 0; c < CONNS; c++) begin
      boundary[c] = dsn_t'($urandom_range(1, 8191)) << 50;
      open_conn(c, boundary[c] - dsn_t'(64 * $urandom_range(2, 63) + $urandom_range(0, 63)));
    end
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < CONNS; c++) begin
        if (sender.next_dsn[c] < boundary[c] + 1024) begin
          while (in_queue.size() >= 4)
            @(posedge clk);
          send_in_order(c, 64);
          busy = 1;
        end
      end
    end
    drain();
    for (int c = 0; c < CONNS; c++)
      expect_state(c, sender.next_dsn[c], 0, "in-order words across a 2^50 boundary");
  endtask

  task automatic crossings();
    crossings_64k();
    crossings_2p50();
  endtask

  task automatic test_crossings();
    deadline_ns = $realtime + 32000 * period_ns;
    crossings();
    finish_run(16000);
  endtask
