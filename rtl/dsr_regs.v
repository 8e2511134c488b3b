// AXI4-Lite register block, with the command and counter-snapshot handshakes into the core domain.
module dsr_regs (
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_port_rst_n,

  input  wire         s_axil_awvalid,
  output reg          s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output reg          s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  output reg          s_axil_bvalid,
  input  wire         s_axil_bready,
  output reg  [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output reg          s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output reg          s_axil_rvalid,
  input  wire         s_axil_rready,
  output reg  [31:0]  s_axil_rdata,
  output reg  [1:0]   s_axil_rresp,

  input  wire [31:0]  pt_words,   // reg_clk copy of the pass-through counter

  input  wire         clk,
  input  wire         rst_n,
  input  wire         core_ready,

  output reg          cmd_valid,
  output reg  [1:0]   cmd_code,
  output reg  [3:0]   cmd_conn,
  output reg  [63:0]  cmd_dsn,
  input  wire         cmd_taken,

  input  wire         evt_in,
  input  wire         evt_out,
  input  wire [7:0]   evt_dup,
  input  wire [7:0]   evt_trim,
  input  wire [7:0]   evt_oow,
  input  wire [7:0]   evt_full,
  input  wire [7:0]   evt_drop
);

  localparam [31:0] ID_VALUE = 32'h44535201;
  localparam [1:0]  OKAY = 2'b00;
  localparam [1:0]  SLVERR = 2'b10;

  localparam [5:0]  ADDR_ID = 6'h00;
  localparam [5:0]  ADDR_CMD_DSN_LO = 6'h04;
  localparam [5:0]  ADDR_CMD_DSN_HI = 6'h05;
  localparam [5:0]  ADDR_CMD = 6'h06;
  localparam [5:0]  ADDR_CMD_STATUS = 6'h07;
  localparam [5:0]  ADDR_IN_WORDS = 6'h10;
  localparam [5:0]  ADDR_DROP_WORDS = 6'h16;
  localparam [5:0]  ADDR_PT_WORDS = 6'h18;

  reg         command_request;   // reg_clk level, held until the core has inserted the command
  reg  [1:0]  command_code;
  reg  [3:0]  command_conn;
  reg  [31:0] cmd_dsn_lo;
  reg  [31:0] cmd_dsn_hi;
  reg         cmd_ack;
  reg         read_wait;
  reg  [2:0]  read_index;
  wire        snapshot_ack;
  wire [31:0] snapshot_data;
  wire        busy;

  // The core flops are read directly here, because reg_clk is clk divided by two with aligned edges.
  assign busy = command_request | cmd_valid | cmd_ack;

  // WRITE CHANNEL

  reg         aw_held;
  reg  [5:0]  aw_word;
  reg         w_held;
  reg  [31:0] w_data;
  wire        aw_take;
  wire        w_take;
  wire        do_write;
  wire        aw_held_next;
  wire        w_held_next;
  wire        bvalid_next;
  wire [5:0]  write_word;
  wire [31:0] write_data;
  wire        write_cmd;
  wire        cmd_refused;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign do_write = (aw_held | aw_take) & (w_held | w_take);
  assign aw_held_next = (aw_held | aw_take) & ~do_write;
  assign w_held_next = (w_held | w_take) & ~do_write;
  assign bvalid_next = do_write | (s_axil_bvalid & ~s_axil_bready);
  assign write_word = aw_held ? aw_word : s_axil_awaddr[7:2];
  assign write_data = w_held ? w_data : s_axil_wdata;
  assign write_cmd = do_write & (write_word == ADDR_CMD);
  assign cmd_refused = busy | ~core_ready;

  // Port valid and ready flops take the early reset, one cycle ahead of the logic behind them, so no transfer
  // completes on the edge at which that logic enters reset.
  always @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (do_write)
        s_axil_bresp <= (write_cmd & cmd_refused) ? SLVERR : OKAY;
    end
  end

  always @(posedge reg_clk) begin
    if (aw_take)
      aw_word <= s_axil_awaddr[7:2];
    if (w_take)
      w_data <= s_axil_wdata;
  end

  // COMMAND REGISTERS

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cmd_dsn_lo <= 32'd0;
      cmd_dsn_hi <= 32'd0;
    end else begin
      if (do_write & (write_word == ADDR_CMD_DSN_LO))
        cmd_dsn_lo <= write_data;
      if (do_write & (write_word == ADDR_CMD_DSN_HI))
        cmd_dsn_hi <= write_data;
    end
  end

  // A core reset drops the command, so the request falls with core_ready as well as with the acknowledge.
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      command_request <= 1'b0;
    else if (write_cmd & ~cmd_refused)
      command_request <= 1'b1;
    else if (cmd_ack | ~core_ready)
      command_request <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (write_cmd & ~cmd_refused) begin
      command_code <= write_data[1:0];
      command_conn <= write_data[7:4];
    end
  end

  // COMMAND, CORE SIDE

  wire command_capture;

  // The core takes the request on the first clk edge after it rises, before the next reg_clk edge can change CMD_DSN.
  assign command_capture = command_request & ~cmd_ack & ~cmd_valid & core_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      cmd_valid <= command_capture | (cmd_valid & ~cmd_taken);
      cmd_ack <= command_request & (cmd_ack | cmd_taken);
    end
  end

  always @(posedge clk) begin
    if (command_capture) begin
      cmd_code <= command_code;
      cmd_conn <= command_conn;
      cmd_dsn <= {cmd_dsn_hi, cmd_dsn_lo};
    end
  end

  // READ CHANNEL

  wire        ar_take;
  wire [5:0]  read_word;
  wire        read_counter;
  wire        read_snapshot;
  wire        wait_done;
  wire        rvalid_next;
  wire        read_wait_next;
  reg  [31:0] read_value;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[7:2];
  assign read_counter = (read_word >= ADDR_IN_WORDS) & (read_word <= ADDR_DROP_WORDS);
  assign read_snapshot = ar_take & read_counter & core_ready;
  assign wait_done = read_wait & (snapshot_ack | ~core_ready);
  assign rvalid_next = (ar_take & ~read_snapshot) | wait_done | (s_axil_rvalid & ~s_axil_rready);
  assign read_wait_next = read_snapshot | (read_wait & ~wait_done);

  always @(*) begin
    case (read_word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CMD_DSN_LO: read_value = cmd_dsn_lo;
      ADDR_CMD_DSN_HI: read_value = cmd_dsn_hi;
      ADDR_CMD_STATUS: read_value = {30'd0, core_ready, busy};
      ADDR_PT_WORDS:   read_value = pt_words;
      default:         read_value = 32'd0;
    endcase
  end

  always @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~read_wait_next & ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_wait <= 1'b0;
      read_index <= 3'd0;
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= OKAY;
    end else begin
      read_wait <= read_wait_next;
      if (read_snapshot)
        read_index <= read_word[2:0];
      if (ar_take & ~read_snapshot) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_counter ? SLVERR : OKAY;
      end else if (wait_done) begin
        s_axil_rdata <= core_ready ? snapshot_data : 32'd0;
        s_axil_rresp <= core_ready ? OKAY : SLVERR;
      end
    end
  end

  // COUNTERS

  dsr_counters u_counters (
    .clk              (clk),
    .rst_n            (rst_n),
    .evt_in           (evt_in),
    .evt_out          (evt_out),
    .evt_dup          (evt_dup),
    .evt_trim         (evt_trim),
    .evt_oow          (evt_oow),
    .evt_full         (evt_full),
    .evt_drop         (evt_drop),
    .snapshot_request (read_wait),
    .snapshot_index   (read_index),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

endmodule
