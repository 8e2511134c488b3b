`timescale 1ns/1ps

`include "dsr_ref_model.sv"

module dsr_tb;

  import dsr_ref_model_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID         = 8'h00;
  localparam bit [7:0] ADDR_CMD_DSN_LO = 8'h10;
  localparam bit [7:0] ADDR_CMD_DSN_HI = 8'h14;
  localparam bit [7:0] ADDR_CMD        = 8'h18;
  localparam bit [7:0] ADDR_CMD_STATUS = 8'h1C;
  localparam bit [7:0] ADDR_IN_WORDS   = 8'h40;
  localparam bit [7:0] ADDR_OUT_WORDS  = 8'h44;
  localparam bit [7:0] ADDR_DUP_WORDS  = 8'h48;
  localparam bit [7:0] ADDR_TRIM_WORDS = 8'h4C;
  localparam bit [7:0] ADDR_OOW_WORDS  = 8'h50;
  localparam bit [7:0] ADDR_FULL_WORDS = 8'h54;
  localparam bit [7:0] ADDR_DROP_WORDS = 8'h58;
  localparam bit [7:0] ADDR_PT_WORDS   = 8'h60;

  localparam bit [31:0] ID_VALUE = 32'h4453_5201;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST   = -1;   // the transfer was cut by a register reset

  localparam int CMD_OPEN    = 1;
  localparam int CMD_CLOSE   = 2;
  localparam int CMD_ADVANCE = 3;

  // Inputs change this long after the clock edge at which the bench samples, clear of every delta cycle of the edge.
  localparam real SKEW = 0.2;

  // pass-through word classes at pt_in
  localparam int PT_NONE   = 0;
  localparam int PT_STRICT = 1;      // must come out two cycles later
  localparam int PT_MAY    = 2;      // presented while the reset was reaching the logic
  localparam int PT_NEVER  = 3;      // presented while the logic was in reset

  // PORTS
  logic         clk;
  logic         reg_clk;
  logic         pt_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         pt_rst_n;

  logic         in_valid;
  wire          in_ready;
  logic [511:0] in_data;
  logic [127:0] in_meta;

  wire          out_valid;
  logic         out_ready;
  wire  [511:0] out_data;
  wire  [95:0]  out_desc;

  logic         pt_in_valid;
  logic [511:0] pt_in_data;
  logic [63:0]  pt_in_keep;
  logic         pt_in_last;
  wire          pt_out_valid;
  wire  [511:0] pt_out_data;
  wire  [63:0]  pt_out_keep;
  wire          pt_out_last;

  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  dsr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .pt_clk         (pt_clk),
    .pt_rst_n       (pt_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_meta        (in_meta),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_desc       (out_desc),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_in_keep     (pt_in_keep),
    .pt_in_last     (pt_in_last),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_keep    (pt_out_keep),
    .pt_out_last    (pt_out_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         pt_phase_ns;
  realtime     deadline_ns;
  int          errors;
  int          printed_errors;
  bit          started = 1'b0;

  dsr_model    model;
  dsr_sender   sender;

  function automatic void fail(string why);
    errors++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("BENCH FAIL %s (at %0.3f ns)", why, $realtime);
    end
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  bit verbose;

  function automatic void trace(string text);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  // reg_clk toggles in the same time step as each rising clk edge, so flops on both clocks see the same old values.
  task automatic run_core_clocks();
    clk     = 0;
    reg_clk = 0;
    forever begin
      #(clk_low_ns);
      clk     = 1;
      reg_clk = !reg_clk;
      #(clk_high_ns);
      clk     = 0;
    end
  endtask

  task automatic run_pt_clock();
    pt_clk = 0;
    #(pt_phase_ns);
    forever begin
      #0.5;
      pt_clk = 1;
      #0.5;
      pt_clk = 0;
    end
  endtask

  // WATCHDOG
  initial begin
    deadline_ns = 200000.0;
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL watchdog: test %s did not finish by %0.0f ns", test_name, deadline_ns);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // INGRESS DRIVER AND CORE MONITOR
  // ---------------------------------------------------------------------------------------------------------------

  typedef struct {
    dsn_t    end_dsn;
    longint  accept_cycle;
    bit      timed;
  } latency_mark_t;

  longint        cycle;
  int            rst_low;                 // clk edges with rst_n low, in a row
  int            rst_high;                // clk edges with rst_n high since it rose
  bit            core_judged;             // a core reset has reached the logic
  bit            in_ready_seen;
  int            core_reset_count;
  int unsigned   in_words_held;           // IN_WORDS before the last core reset

  in_word_t      in_queue [$];
  in_word_t      staged;
  bit            staged_valid;
  int            staged_wait;
  in_word_t      current;
  bit            in_pending;
  bit            ingress_junk;            // random in_ bus before the first reset

  int            ready_mode;              // 0 high, 1 random, 2 low
  int            ready_percent;

  bit            prev_out_stall;
  logic [511:0]  prev_out_data;
  logic [95:0]   prev_out_desc;

  int unsigned   class_count [7];
  int unsigned   accepted_total;
  int unsigned   out_total;

  latency_mark_t latency_queue [CONNS][$];
  bit            latency_on;
  bit            latency_window;
  int            latency_max;
  int            latency_window_max;

  function automatic bit ingress_idle();
    return in_queue.size() == 0 && !staged_valid && !in_pending;
  endfunction

  function automatic void accept_word();
    class_t   k;
    int       c = int'(in_meta[3:0]);
    int       count = int'(in_meta[15:9]);
    k = model.accept(in_meta, in_data);
    class_count[k]++;
    accepted_total++;
    if (k != CLASS_DROP && current.dsn != '1 && model.last_dsn != current.dsn)
      fail($sformatf("bench: model maps conn %0d word to %0h, sender meant %0h", c, model.last_dsn, current.dsn));
    if (latency_on && (k == CLASS_IN_ORDER || k == CLASS_TRIM))
      latency_queue[c].push_back('{end_dsn: model.last_dsn + dsn_t'(count), accept_cycle: cycle,
                                   timed: latency_window});
  endfunction

  // Latency is counted from the edge at which a word is accepted at in_ to the first edge at which out_valid is
  // sampled high on an in-order word that holds the last byte of that word.
  function automatic void note_first_sample();
    int   c = int'(out_desc[3:0]);
    dsn_t last = out_desc[95:32] + dsn_t'(out_desc[14:8]);
    int   latency;
    if (out_desc[5:4] != 0)
      return;
    while (latency_queue[c].size() > 0 && latency_queue[c][0].end_dsn <= last) begin
      latency = int'(cycle - latency_queue[c][0].accept_cycle);
      if (latency > latency_max)
        latency_max = latency;
      if (latency_queue[c][0].timed && latency > latency_window_max)
        latency_window_max = latency;
      void'(latency_queue[c].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    string why;

    cycle++;
    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
      if (rst_low == 1)
        core_reset_count++;
    end else begin
      if (rst_low > 0)
        in_ready_seen = 0;
      rst_low = 0;
      rst_high++;
    end

    // core reset has reached the logic
    if (rst_low == 5) begin
      if (model.in_words > in_words_held)
        in_words_held = model.in_words;
      model.core_reset();
      core_judged = 1;
      for (int c = 0; c < CONNS; c++)
        latency_queue[c].delete();
    end

    if (core_judged) begin
      if (in_valid && in_ready) begin
        if (rst_low >= 5)
          fail("in_ready high while the core domain is in reset");
        accept_word();
      end
      if (rst_low >= 5 && in_ready)
        fail("in_ready high during core reset");
      if (rst_low >= 5 && out_valid)
        fail("out_valid high during core reset");
      if (rst_n && rst_high <= 64 && in_ready)
        fail($sformatf("in_ready high %0d cycles after core reset, before the DSS table clear", rst_high));
      if (rst_n && in_ready)
        in_ready_seen = 1;
      if (rst_n && rst_high == 100 && !in_ready_seen)
        fail("in_ready did not rise within 100 cycles of core reset");

      if (prev_out_stall && rst_n && (!out_valid || out_data != prev_out_data || out_desc != prev_out_desc))
        fail("egress word changed or dropped while out_ready was low");
      if (out_valid && !prev_out_stall)
        note_first_sample();
      if (out_valid && out_ready) begin
        out_total++;
        why = model.check_out(out_desc, out_data);
        if (why != "")
          fail(why);
      end
    end
    prev_out_stall = out_valid && !out_ready;
    prev_out_data  = out_data;
    prev_out_desc  = out_desc;

    // next ingress word
    if (in_valid && in_ready)
      in_pending = 0;
    if (!in_pending && !staged_valid && in_queue.size() > 0) begin
      staged       = in_queue.pop_front();
      staged_valid = 1;
      staged_wait  = staged.gap;
    end
    if (!in_pending && staged_valid) begin
      if (staged_wait > 0) begin
        staged_wait--;
      end else begin
        current      = staged;
        staged_valid = 0;
        in_pending   = 1;
      end
    end
    if (in_pending) begin
      in_valid <= #(SKEW) 1;
      in_data  <= #(SKEW) current.data;
      in_meta  <= #(SKEW) current.meta;
    end else if (ingress_junk) begin
      in_valid <= #(SKEW) 1'($urandom);
      in_data  <= #(SKEW) random_word();
      in_meta  <= #(SKEW) {$urandom, $urandom, $urandom, $urandom};
    end else begin
      in_valid <= #(SKEW) 0;
      in_data  <= #(SKEW) random_word();
      in_meta  <= #(SKEW) {$urandom, $urandom, $urandom, $urandom};
    end

    // egress sink
    case (ready_mode)
      0:       out_ready <= #(SKEW) 1;
      1:       out_ready <= #(SKEW) ($urandom_range(0, 99) < ready_percent);
      default: out_ready <= #(SKEW) 0;
    endcase
  end

  // ---------------------------------------------------------------------------------------------------------------
  // AXI4-LITE MASTER AND MONITOR
  // ---------------------------------------------------------------------------------------------------------------

  longint       reg_cycle;
  int           reg_low;
  int           reg_high;
  bit           reg_judged;
  bit           write_busy;
  bit           write_address_seen;      // halves of the write in flight
  bit           write_data_seen;
  bit           read_busy;
  bit           b_stall;
  bit           r_stall;
  logic [1:0]   prev_bresp;
  logic [1:0]   prev_rresp;
  logic [31:0]  prev_rdata;
  bit [31:0]    cmd_dsn_lo;              // register contents the bench expects
  bit [31:0]    cmd_dsn_hi;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) begin
      reg_low++;
      reg_high = 0;
    end else begin
      reg_low = 0;
      reg_high++;
    end
    if (reg_low == 5)
      reg_judged = 1;

    if (reg_judged) begin
      if (s_axil_bvalid && !(write_address_seen && write_data_seen))
        fail("write response before both the address and the data were accepted");
      if (reg_low >= 5 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("AXI4-Lite ready high during register reset");
      if (reg_low >= 5 && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite response valid during register reset");
      if (b_stall && reg_rst_n && (!s_axil_bvalid || s_axil_bresp != prev_bresp))
        fail("write response changed or dropped while bready was low");
      if (r_stall && reg_rst_n && (!s_axil_rvalid || s_axil_rresp != prev_rresp || s_axil_rdata != prev_rdata))
        fail("read response changed or dropped while rready was low");
      if (s_axil_bvalid && s_axil_bready && s_axil_bresp != 2'd0 && s_axil_bresp != 2'd2)
        fail($sformatf("write response code %0d", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rready && s_axil_rresp != 2'd0 && s_axil_rresp != 2'd2)
        fail($sformatf("read response code %0d", s_axil_rresp));
    end
    // The slave's own reset lags the port by up to three edges, so forget held halves only once it has acted.
    if (reg_low >= 5 || (s_axil_bvalid && s_axil_bready)) begin
      write_address_seen = 0;
      write_data_seen = 0;
    end
    if (s_axil_awvalid && s_axil_awready)
      write_address_seen = 1;
    if (s_axil_wvalid && s_axil_wready)
      write_data_seen = 1;
    b_stall    = s_axil_bvalid && !s_axil_bready && reg_rst_n;
    r_stall    = s_axil_rvalid && !s_axil_rready && reg_rst_n;
    prev_bresp = s_axil_bresp;
    prev_rresp = s_axil_rresp;
    prev_rdata = s_axil_rdata;
  end

  // Address and data lines carry other register addresses and values whenever their valid is low
  function automatic bit [7:0] noise_address();
    bit [7:0] choice [6] = '{ADDR_CMD_DSN_LO, ADDR_CMD_DSN_HI, ADDR_CMD, ADDR_IN_WORDS, ADDR_PT_WORDS, 8'h00};
    return ($urandom_range(0, 3) == 0) ? 8'($urandom) : choice[$urandom_range(0, 5)];
  endfunction

  function automatic void write_noise();
    s_axil_awaddr = noise_address();
    s_axil_awprot = 3'($urandom);
    s_axil_wdata  = $urandom;
    s_axil_wstrb  = 4'($urandom);
  endfunction

  function automatic void read_noise();
    s_axil_araddr = noise_address();
    s_axil_arprot = 3'($urandom);
  endfunction

  // A transfer is given up when the register reset falls, except that a held access waits through a reset for the
  // first cycle in which the slave is ready.
  task automatic perform_write(input bit [7:0] addr, input bit [31:0] data, output int resp, input int aw_lag,
                               input int w_lag, input int b_lag, input bit hold, output longint accept_cycle);
    int t;
    int lag;
    int limit;
    bit address_done;
    bit data_done;
    resp = RESP_LOST;
    accept_cycle = -1;
    @(posedge reg_clk);
    #(SKEW);
    s_axil_awaddr = addr;
    s_axil_awprot = 3'($urandom);
    s_axil_wdata  = data;
    s_axil_wstrb  = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
    limit = hold ? 2000 : 300;
    t = 0;
    address_done = 0;
    data_done = 0;
    forever begin
      if (t == aw_lag && !address_done)
        s_axil_awvalid = 1;
      if (t == w_lag && !data_done)
        s_axil_wvalid = 1;
      @(posedge reg_clk);
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      if (address_done && data_done)
        break;
      #(SKEW);
      if (address_done) begin
        s_axil_awvalid = 0;
        s_axil_awaddr  = noise_address();
      end
      if (data_done) begin
        s_axil_wvalid = 0;
        s_axil_wdata  = $urandom;
      end
      t++;
      if ((!reg_rst_n && !hold) || t > limit) begin
        if (t > limit)
          fail($sformatf("AXI4-Lite write to %02h not accepted", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        write_noise();
        return;
      end
    end
    accept_cycle = reg_cycle;
    #(SKEW);
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    write_noise();
    lag = (b_lag < 0) ? $urandom_range(0, 3) : b_lag;
    s_axil_bready = (lag == 0);
    t = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        resp = int'(s_axil_bresp);
        break;
      end
      #(SKEW);
      if (!reg_rst_n) begin
        s_axil_bready = 0;
        return;
      end
      if (lag > 0)
        lag--;
      if (lag == 0)
        s_axil_bready = 1;
      t++;
      if (t > 300) begin
        fail($sformatf("AXI4-Lite write to %02h got no response", addr));
        break;
      end
    end
    #(SKEW);
    s_axil_bready = 0;
  endtask

  task automatic perform_read(input bit [7:0] addr, output bit [31:0] data, output int resp, input int r_lag,
                              input bit hold, output longint accept_cycle, output realtime accept_time);
    int t;
    int lag;
    int limit;
    resp = RESP_LOST;
    data = 0;
    accept_cycle = -1;
    accept_time = 0;
    @(posedge reg_clk);
    #(SKEW);
    s_axil_araddr  = addr;
    s_axil_arprot  = 3'($urandom);
    s_axil_arvalid = 1;
    limit = hold ? 2000 : 300;
    t = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axil_arvalid && s_axil_arready)
        break;
      #(SKEW);
      t++;
      if ((!reg_rst_n && !hold) || t > limit) begin
        if (t > limit)
          fail($sformatf("AXI4-Lite read of %02h not accepted", addr));
        s_axil_arvalid = 0;
        read_noise();
        return;
      end
    end
    accept_cycle = reg_cycle;
    accept_time  = $realtime;
    #(SKEW);
    s_axil_arvalid = 0;
    read_noise();
    lag = (r_lag < 0) ? $urandom_range(0, 3) : r_lag;
    s_axil_rready = (lag == 0);
    t = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        resp = int'(s_axil_rresp);
        data = s_axil_rdata;
        break;
      end
      #(SKEW);
      if (!reg_rst_n) begin
        s_axil_rready = 0;
        return;
      end
      if (lag > 0)
        lag--;
      if (lag == 0)
        s_axil_rready = 1;
      t++;
      if (t > 300) begin
        fail($sformatf("AXI4-Lite read of %02h got no response", addr));
        break;
      end
    end
    #(SKEW);
    s_axil_rready = 0;
  endtask

  // Each channel has one process that drives it, and callers hand it one transfer at a time. This keeps the code
  // that Verilator inlines at every call small.
  bit [7:0]   write_address;
  bit [31:0]  write_data;
  int         write_aw_lag;
  int         write_w_lag;
  int         write_b_lag;
  bit         write_hold;
  int         write_resp;
  longint     write_cycle;
  bit         write_go = 1'b0;
  bit         write_done = 1'b0;

  bit [7:0]   read_address;
  bit [31:0]  read_data;
  int         read_r_lag;
  bit         read_hold;
  int         read_resp;
  longint     read_cycle;
  realtime    read_time;
  bit         read_go = 1'b0;
  bit         read_done = 1'b0;

  initial forever begin
    wait (write_go);
    write_go = 0;
    perform_write(write_address, write_data, write_resp, write_aw_lag, write_w_lag, write_b_lag, write_hold,
                  write_cycle);
    write_done = 1;
  end

  initial forever begin
    wait (read_go);
    read_go = 0;
    perform_read(read_address, read_data, read_resp, read_r_lag, read_hold, read_cycle, read_time);
    read_done = 1;
  end

  task automatic axi_write(input bit [7:0] addr, input bit [31:0] data, output int resp, input int aw_lag = 0,
                           input int w_lag = 0, input int b_lag = -1, input bit hold = 0, output longint accept_cycle);
    while (write_busy)
      @(posedge reg_clk);
    write_busy    = 1;
    write_address = addr;
    write_data    = data;
    write_aw_lag  = aw_lag;
    write_w_lag   = w_lag;
    write_b_lag   = b_lag;
    write_hold    = hold;
    write_done    = 0;
    write_go      = 1;
    wait (write_done);
    resp         = write_resp;
    accept_cycle = write_cycle;
    write_busy   = 0;
  endtask

  task automatic axi_read(input bit [7:0] addr, output bit [31:0] data, output int resp, input int r_lag = -1,
                          input bit hold = 0, output longint accept_cycle, output realtime accept_time);
    while (read_busy)
      @(posedge reg_clk);
    read_busy    = 1;
    read_address = addr;
    read_r_lag   = r_lag;
    read_hold    = hold;
    read_done    = 0;
    read_go      = 1;
    wait (read_done);
    data         = read_data;
    resp         = read_resp;
    accept_cycle = read_cycle;
    accept_time  = read_time;
    read_busy    = 0;
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data, output int resp);
    longint accepted;
    axi_write(addr, data, resp, 0, 0, -1, 0, accepted);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data, output int resp);
    longint  accepted;
    realtime accepted_time;
    axi_read(addr, data, resp, -1, 0, accepted, accepted_time);
  endtask

  task automatic expect_read(input bit [7:0] addr, input bit [31:0] value, input int expect_resp, input string what);
    bit [31:0] data;
    int        resp;
    reg_read(addr, data, resp);
    if (resp != expect_resp || data != value)
      fail($sformatf("%s: read of %02h gave %08h resp %0d, expected %08h resp %0d", what, addr, data, resp, value,
                     expect_resp));
  endtask

  task automatic wait_not_busy();
    bit [31:0] data;
    int        resp;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_CMD_STATUS, data, resp);
      if (resp == RESP_OKAY && !data[0])
        return;
    end
    fail("CMD_STATUS.busy did not fall");
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    int        resp;
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_CMD_STATUS, data, resp);
      if (resp == RESP_OKAY && data[1])
        return;
    end
    fail("CMD_STATUS.core_ready did not rise");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // PASS-THROUGH SOURCE AND CHECKER
  // ---------------------------------------------------------------------------------------------------------------

  int            pt_low;
  int            pt_high;
  bit            pt_judged;
  int            pt_percent;               // chance of a word in each pt_clk cycle
  bit            pt_in_reset_words;        // keep presenting words while pt_rst_n is low
  bit            pt_first_word;            // present a word on the first permitted edge after the reset
  int unsigned   pt_forwarded;             // words seen at pt_out since the reset reached the logic
  int unsigned   pt_presented;             // words that may be counted, since the reset reached the logic
  int unsigned   pt_old_bound;
  int unsigned   pt_epoch;
  int unsigned   pt_first_checked;
  int unsigned   pt_never_presented;

  bit            hist_valid   [2];
  int            hist_class   [2];
  logic [511:0]  hist_data    [2];
  logic [63:0]   hist_keep    [2];
  logic          hist_last    [2];
  bit            hist_rst_high[2];
  bit            hist_first   [2];

  always @(posedge pt_clk) begin
    int cls;

    if (!pt_rst_n) begin
      pt_low++;
      pt_high = 0;
    end else begin
      pt_low = 0;
      pt_high++;
    end
    if (pt_low == 5) begin
      pt_judged    = 1;
      pt_old_bound = pt_presented;
      pt_forwarded = 0;
      pt_presented = 0;
      pt_epoch++;
    end

    if (pt_judged) begin
      if (pt_out_valid) begin
        if (!hist_valid[1] || hist_class[1] == PT_NEVER || hist_class[1] == PT_NONE)
          fail("pt_out_valid high without a word presented two pt_clk cycles earlier outside reset");
        else if (pt_out_data != hist_data[1] || pt_out_keep != hist_keep[1] || pt_out_last != hist_last[1])
          fail("pass-through word differs from the word presented two pt_clk cycles earlier");
        pt_forwarded++;
        if (hist_first[1])
          pt_first_checked++;
      end else if (hist_valid[1] && hist_class[1] == PT_STRICT && hist_rst_high[0] && pt_rst_n) begin
        fail("pass-through word lost");
      end
      if (pt_low >= 5 && pt_out_valid)
        fail("pt_out_valid high during pass-through reset");
    end

    if (!pt_in_valid)
      cls = PT_NONE;
    else if (!pt_rst_n)
      cls = (pt_low <= 2) ? PT_MAY : PT_NEVER;
    else
      cls = (pt_high <= 4) ? PT_NEVER : PT_STRICT;
    if (pt_judged && (cls == PT_STRICT || cls == PT_MAY))
      pt_presented++;
    if (cls == PT_NEVER)
      pt_never_presented++;
    hist_valid[1]    = hist_valid[0];
    hist_class[1]    = hist_class[0];
    hist_data[1]     = hist_data[0];
    hist_keep[1]     = hist_keep[0];
    hist_last[1]     = hist_last[0];
    hist_rst_high[1] = hist_rst_high[0];
    hist_first[1]    = hist_first[0];
    hist_valid[0]    = pt_in_valid;
    hist_class[0]    = cls;
    hist_data[0]     = pt_in_data;
    hist_keep[0]     = pt_in_keep;
    hist_last[0]     = pt_in_last;
    hist_rst_high[0] = pt_rst_n;
    hist_first[0]    = pt_in_valid && pt_rst_n && pt_high == 5;

    // next word: the next edge is pt_high + 1 after the reset, and valid may first be high on the fifth, since a
    // release that reaches the synchronizer just after the first edge keeps the logic in reset through the fourth
    if ((pt_rst_n && pt_high >= 4 && (pt_first_word && pt_high == 4 || $urandom_range(0, 99) < pt_percent)) ||
        (!pt_rst_n && pt_in_reset_words && pt_low >= 3)) begin
      pt_in_valid <= #(SKEW) 1;
      pt_in_data  <= #(SKEW) random_word();
      pt_in_keep  <= #(SKEW) {$urandom, $urandom};
      pt_in_last  <= #(SKEW) 1'($urandom);
    end else begin
      pt_in_valid <= #(SKEW) 0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------------------------------------------

  // Each reset port changes a fixed fraction of a period after an edge of its own clock, clear of every edge.
  task automatic assert_core_reset();
    @(posedge clk);
    #(0.3);
    rst_n = 0;
  endtask

  task automatic release_core_reset(int cycles);
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_core_reset(int cycles = 16);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic pulse_reg_reset(int cycles = 8);
    @(posedge reg_clk);
    #(0.4);
    reg_rst_n = 0;
    #(cycles * 2.0 * period_ns);
    reg_rst_n = 1;
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_in_ready();
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (rst_n && in_ready)
        return;
    end
    fail("in_ready did not rise");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // STIMULUS HELPERS
  // ---------------------------------------------------------------------------------------------------------------

  task automatic wait_ingress_idle();
    while (!ingress_idle())
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic void send(in_word_t w, int gap = 0);
    w.gap = gap;
    in_queue.push_back(w);
  endfunction

  function automatic void send_at(int c, dsn_t s, int count, bit safe = 0, int gap = 0);
    send(sender.make(c, s, count, safe), gap);
  endfunction

  function automatic void send_in_order(int c, int count, int gap = 0);
    send(sender.next_in_order(c, count), gap);
  endfunction

  // A segment of bytes [s, s + length) in words of up to 64 bytes, back to back
  function automatic void send_segment(int c, dsn_t s, int length, int word_bytes = 64);
    dsn_t p = s;
    int   n;
    while (p < s + dsn_t'(length)) begin
      n = word_bytes;
      if (p + dsn_t'(n) > s + dsn_t'(length))
        n = int'(s + dsn_t'(length) - p);
      send_at(c, p, n, sender.safe_at(c, p));
      if (p == sender.next_dsn[c])
        sender.next_dsn[c] = p + dsn_t'(n);
      p += dsn_t'(n);
    end
  endfunction

  // One base in four lies a few KB below a 2^32 boundary, so the stream carries into the upper half
  function automatic dsn_t random_base();
    dsn_t d;
    d = {32'($urandom_range(2, 32'h7FFF_FFFF)), $urandom};
    if ($urandom_range(0, 3) == 0)
      d[31:0] = 32'hFFFF_FFFF - 32'($urandom_range(0, 12000));
    return d & ~dsn_t'(63);
  endfunction

  task automatic apply_command(int code, int c, dsn_t dsn);
    int unsigned new_salt = $urandom;
    model.command(code, c, dsn, new_salt);
    if (code == CMD_OPEN)
      sender.opened(c, dsn, $urandom_range(1, 4));
    if (code == CMD_ADVANCE && model.expected[c] > sender.next_dsn[c])
      sender.next_dsn[c] = model.expected[c];
    if (code == CMD_ADVANCE && model.expected[c] > sender.sent_end[c])
      sender.sent_end[c] = model.expected[c];
  endtask

  // Commands are written with the ingress idle, and no word follows before busy falls, so the model applies each
  // one at its place in its connection's word order.
  task automatic host_command(int code, int c, dsn_t dsn, bit expect_okay = 1);
    int resp;
    wait_ingress_idle();
    trace($sformatf("command %0d conn %0d dsn %0h", code, c, dsn));
    if (dsn[31:0] != cmd_dsn_lo) begin
      reg_write(ADDR_CMD_DSN_LO, dsn[31:0], resp);
      cmd_dsn_lo = dsn[31:0];
    end
    if (dsn[63:32] != cmd_dsn_hi) begin
      reg_write(ADDR_CMD_DSN_HI, dsn[63:32], resp);
      cmd_dsn_hi = dsn[63:32];
    end
    reg_write(ADDR_CMD, {24'd0, 4'(c), 2'd0, 2'(code)}, resp);
    if (resp == RESP_OKAY)
      apply_command(code, c, dsn);
    else if (expect_okay)
      fail($sformatf("command %0d on conn %0d answered %0d", code, c, resp));
    wait_not_busy();
  endtask

  task automatic open_conn(int c, dsn_t dsn);
    host_command(CMD_OPEN, c, dsn);
  endtask

  task automatic drain(int limit = 4000);
    int waited = 0;
    trace("drain");
    while (!(ingress_idle() && model.all_drained())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        for (int c = 0; c < CONNS; c++)
          if (!model.drained(c))
            $display("  %s", model.describe(c));
        return;
      end
    end
    wait_clk(8);
  endtask

  // Sends in-order words up to every byte sent so far, so that every range is absorbed
  function automatic void fill_conn(int c);
    while (sender.next_dsn[c] < sender.sent_end[c]) begin
      if (sender.sent_end[c] - sender.next_dsn[c] < 64)
        send_in_order(c, int'(sender.sent_end[c] - sender.next_dsn[c]));
      else
        send(sender.next_aligned(c));
    end
  endfunction

  // One word of mixed shape for a connection; only in-order words move the sender's frontier
  function automatic in_word_t mixed_word(int c, int in_order_percent = 70);
    int   r = $urandom_range(0, 99);
    int   n = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 64) : 64 - int'(sender.next_dsn[c][5:0]);
    dsn_t s;
    dsn_t top = sender.sent_end[c] > sender.next_dsn[c] ? sender.sent_end[c] : sender.next_dsn[c];
    if (r < in_order_percent || !sender.any_announced(c))
      return sender.next_in_order(c, n);
    r = $urandom_range(0, 99);
    if (r < 40) begin
      s = sender.next_dsn[c] + dsn_t'($urandom_range(1, 1500));
      return sender.make(c, s, n, 0);
    end
    if (r < 60) begin
      s = sender.next_dsn[c] - dsn_t'(n) - dsn_t'($urandom_range(0, 300));
      return sender.make(c, s, n, 0);
    end
    if (r < 80 && n >= 2) begin
      s = sender.next_dsn[c] - dsn_t'($urandom_range(1, n - 1));
      return sender.make(c, s, n, 0);
    end
    if (r < 90) begin
      // beyond every byte sent, so out of window whatever E is by then
      s = top + WINDOW + dsn_t'($urandom_range(0, 100));
      return make_untracked(c, s, n);
    end
    return sender.next_in_order(c, n);
  endfunction

  // A word that must not move the sender's record of stored bytes
  function automatic in_word_t make_untracked(int c, dsn_t s, int n);
    dsn_t     keep_end = sender.sent_end[c];
    in_word_t w;
    w = sender.make(c, s, n, 0);
    sender.sent_end[c] = keep_end;
    return w;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // CHECKS AT QUIET POINTS
  // ---------------------------------------------------------------------------------------------------------------

  task automatic check_counter(bit [7:0] addr, int unsigned value, string name);
    expect_read(addr, value, RESP_OKAY, name);
  endtask

  task automatic check_counters();
    check_counter(ADDR_IN_WORDS,   model.in_words,   "IN_WORDS");
    check_counter(ADDR_OUT_WORDS,  model.out_words,  "OUT_WORDS");
    check_counter(ADDR_DUP_WORDS,  model.dup_words,  "DUP_WORDS");
    check_counter(ADDR_TRIM_WORDS, model.trim_words, "TRIM_WORDS");
    check_counter(ADDR_OOW_WORDS,  model.oow_words,  "OOW_WORDS");
    check_counter(ADDR_FULL_WORDS, model.full_words, "FULL_WORDS");
    check_counter(ADDR_DROP_WORDS, model.drop_words, "DROP_WORDS");
  endtask

  task automatic check_pt_words();
    int saved = pt_percent;
    pt_percent = 0;
    #(40.0);
    expect_read(ADDR_PT_WORDS, pt_forwarded, RESP_OKAY, "PT_WORDS at rest");
    pt_percent = saved;
  endtask

  // Bounds on a counter read while traffic runs: the snapshot lies between the request and the response
  bit poll_stop;

  task automatic poll_counters();
    bit [31:0]   data;
    int          resp;
    int unsigned in_before;
    int unsigned out_before;
    int          resets;
    longint      accepted;
    realtime     accepted_time;
    while (!poll_stop) begin
      in_before = model.in_words;
      resets = core_reset_count;
      axi_read(ADDR_IN_WORDS, data, resp, -1, 0, accepted, accepted_time);
      if (resp == RESP_OKAY && resets == core_reset_count && rst_n &&
          (data > model.in_words || data + 24 < in_before))
        fail($sformatf("IN_WORDS read %0d outside [%0d, %0d]", data, in_before, model.in_words));
      out_before = model.out_words;
      resets = core_reset_count;
      axi_read(ADDR_OUT_WORDS, data, resp, -1, 0, accepted, accepted_time);
      if (resp == RESP_OKAY && resets == core_reset_count && rst_n &&
          (data > model.out_words || data + 24 < out_before))
        fail($sformatf("OUT_WORDS read %0d outside [%0d, %0d]", data, out_before, model.out_words));
      repeat ($urandom_range(2, 20))
        @(posedge reg_clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // START
  // ---------------------------------------------------------------------------------------------------------------

  int start_pending;

  // Inputs toggle at random with every reset released, then all three resets are applied at their minimum length,
  // so each run also starts from an arbitrary state.
  task automatic random_start();
    ingress_junk = 1;
    ready_mode   = 1;
    ready_percent = 50;
    pt_percent   = 50;
    for (int i = 0; i < 24; i++) begin
      @(posedge reg_clk);
      #(SKEW);
      s_axil_awvalid = 1'($urandom);
      s_axil_awaddr  = 8'($urandom);
      s_axil_wvalid  = 1'($urandom);
      s_axil_wdata   = $urandom;
      s_axil_arvalid = 1'($urandom);
      s_axil_araddr  = 8'($urandom);
      s_axil_bready  = 1'($urandom);
      s_axil_rready  = 1'($urandom);
    end

    // The branches count down start_pending in place of a join. With --coverage-line, Verilator 5.046 splits this
    // long process between the declaration of a join's counter and its first use, and the C++ does not compile.
    start_pending = 5;
    fork
      begin
        pulse_core_reset(16);
        start_pending--;
      end
      begin
        pulse_reg_reset(8);
        start_pending--;
      end
      begin
        pt_reset_pulse(0.1 + 0.05 * (seed % 13), 16);
        start_pending--;
      end
      begin
        @(negedge reg_rst_n);
        @(posedge reg_clk);
        #(SKEW);
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        s_axil_arvalid = 0;
        s_axil_bready  = 0;
        s_axil_rready  = 0;
        start_pending--;
      end
      begin
        @(negedge rst_n);
        @(posedge clk);
        ingress_junk = 0;
        start_pending--;
      end
    join_none
    wait (start_pending == 0);
    ready_mode = 0;
    pt_percent = 20;
    wait_in_ready();
    wait_core_ready();
    model.clear_statistics();
  endtask

  task automatic finish_run(int min_out_words = 1);
    ready_mode = 0;
    drain();
    check_counters();
    check_pt_words();
    if (out_total < min_out_words)
      fail($sformatf("only %0d egress words seen, expected at least %0d", out_total, min_out_words));
    if (pt_judged && pt_forwarded == 0 && pt_epoch <= 1)
      fail("no pass-through word seen");
    if (pt_first_checked < pt_epoch)
      fail($sformatf("%0d of %0d words on the first permitted pt_clk edge after a reset came out", pt_first_checked,
                     pt_epoch));
    $display("note: ingress words in order %0d, trimmed %0d, ranges %0d, out of window %0d, table full %0d",
             class_count[CLASS_IN_ORDER], class_count[CLASS_TRIM], class_count[CLASS_RANGE], class_count[CLASS_OOW],
             class_count[CLASS_FULL]);
    $display("note: ingress words duplicate %0d, dropped %0d", class_count[CLASS_DUP], class_count[CLASS_DROP]);
    $display("note: egress words %0d in order, %0d out of window, %0d table full; %0d pass-through words",
             model.seen_kind[0], model.seen_kind[1], model.seen_kind[2], pt_forwarded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  `include "dsr_tb_tests.svh"

  initial begin
    errors         = 0;
    printed_errors = 0;
    started        = 0;
    cycle          = 0;
    reg_cycle      = 0;
    rst_low        = 0;
    rst_high       = 0;
    reg_low        = 0;
    reg_high       = 0;
    pt_low         = 0;
    pt_high        = 0;
    core_judged    = 0;
    reg_judged     = 0;
    pt_judged      = 0;
    in_ready_seen  = 0;
    core_reset_count = 0;
    in_words_held  = 0;
    poll_stop      = 0;
    staged_valid   = 0;
    staged_wait    = 0;
    in_pending     = 0;
    ingress_junk   = 0;
    ready_mode     = 0;
    ready_percent  = 100;
    prev_out_stall = 0;
    prev_out_data  = '0;
    prev_out_desc  = '0;
    accepted_total = 0;
    out_total      = 0;
    latency_on     = 0;
    latency_window = 0;
    latency_max    = 0;
    latency_window_max = 0;
    write_busy     = 0;
    read_busy      = 0;
    b_stall        = 0;
    r_stall        = 0;
    prev_bresp     = 0;
    prev_rresp     = 0;
    prev_rdata     = 0;
    cmd_dsn_lo     = 0;
    cmd_dsn_hi     = 0;
    pt_percent     = 0;
    pt_in_reset_words = 0;
    pt_first_word  = 1;
    pt_forwarded   = 0;
    pt_presented   = 0;
    pt_old_bound   = 0;
    pt_epoch       = 0;
    pt_first_checked = 0;
    pt_never_presented = 0;
    for (int i = 0; i < 2; i++) begin
      hist_valid[i]    = 0;
      hist_class[i]    = PT_NONE;
      hist_data[i]     = '0;
      hist_keep[i]     = '0;
      hist_last[i]     = 0;
      hist_rst_high[i] = 0;
      hist_first[i]    = 0;
    end
    for (int k = 0; k < 7; k++)
      class_count[k] = 0;

    rst_n          = 1;
    reg_rst_n      = 1;
    pt_rst_n       = 1;
    test_mode      = 0;
    scan_en        = 0;
    scan_in        = '0;
    in_valid       = 0;
    in_data        = '0;
    in_meta        = '0;
    out_ready      = 0;
    pt_in_valid    = 0;
    pt_in_data     = '0;
    pt_in_keep     = '0;
    pt_in_last     = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr  = 0;
    s_axil_awprot  = 0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_araddr  = 0;
    s_axil_arprot  = 0;
    s_axil_rready  = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    void'($urandom(seed));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    pt_phase_ns = 0.013 + 0.071 * (seed % 14);

    model  = new();
    sender = new(model);
    $display("BENCH config OOO_RANGES %0d", OOO_RANGES);

    fork
      run_core_clocks();
      run_pt_clock();
    join_none

    random_start();
    if (!(test_name inside {"workload", "reorder", "window", "unaligned", "advance", "fairness", "registers",
                            "reset_core", "reset_reg", "reset_pt", "reset_all", "random", "far_duplicate",
                            "crossings", "neighbour_blocks"})) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    started = 1;
  end

  // Each test runs in a process of its own, which keeps the generated code of each one small.
  initial begin
    wait (started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "reorder")
      test_reorder();
  end

  initial begin
    wait (started);
    if (test_name == "window")
      test_window();
  end

  initial begin
    wait (started);
    if (test_name == "unaligned")
      test_unaligned();
  end

  initial begin
    wait (started);
    if (test_name == "advance")
      test_advance();
  end

  initial begin
    wait (started);
    if (test_name == "fairness")
      test_fairness();
  end

  initial begin
    wait (started);
    if (test_name == "registers")
      test_registers();
  end

  initial begin
    wait (started);
    if (test_name == "reset_core")
      test_reset_core();
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg")
      test_reset_reg();
  end

  initial begin
    wait (started);
    if (test_name == "reset_pt")
      test_reset_pt();
  end

  initial begin
    wait (started);
    if (test_name == "reset_all")
      test_reset_all();
  end

  initial begin
    wait (started);
    if (test_name == "random")
      test_random();
  end

  initial begin
    wait (started);
    if (test_name == "far_duplicate")
      test_far_duplicate();
  end

  initial begin
    wait (started);
    if (test_name == "crossings")
      test_crossings();
  end

  initial begin
    wait (started);
    if (test_name == "neighbour_blocks")
      test_neighbour_blocks();
  end

endmodule
