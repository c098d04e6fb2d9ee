module cce_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    hclk,
  // each domain's reset also asserts the other side of the crossing through a copy
  // verilator lint_off SYNCASYNCNET
  input  logic                    hrst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                    test_mode,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  // SEQ and NONSEQ are served alike, so only htrans[1] is decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  input  logic                    clk,
  input  logic                    free_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                    rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic                    sweep_active,
  input  logic [3:0]              gate_open,
  input  logic                    tx_sent,
  input  logic                    rx_accept,
  input  logic [NUM_BANKS-1:0]    dir_update,
  input  logic                    bank_hold,
  input  logic [NUM_BANKS-1:0]    viol_valid,
  input  logic [NUM_BANKS*32-1:0] viol_word,
  input  logic [3:0]              log_drops,
  input  logic [3:0]              evt_drops,
  input  logic [8:0]              log_count,
  input  logic [8:0]              open_tags,

  output logic                    log_read_req,
  output logic [7:0]              log_read_index,
  output logic                    log_clear,
  input  logic [127:0]            log_read_data,

  input  logic                    cmd_start,
  input  logic                    cmd_stop,
  input  logic                    cmd_seed,
  input  logic [1:0]              cmd_seed_index,
  input  logic [31:0]             cmd_seed_value,

  output logic                    role,
  output logic                    gen_enable,
  output logic                    event_enable,
  output logic [3:0]              gate_force,
  output logic [127:0]            seeds,
  output logic [3:0]              source_enable,
  output logic                    snoop_enable,
  output logic                    memory_enable,
  output logic [15:0]             timeout_tick,

  output logic                    reg_busy
);

  localparam logic [31:0] ID_VALUE = 32'h57C0_0100;

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_GATE_CTRL = 10'h003;
  localparam logic [9:0] A_SEED0 = 10'h004;
  localparam logic [9:0] A_SEED3 = 10'h007;
  localparam logic [9:0] A_GEN_MIX = 10'h008;
  localparam logic [9:0] A_TIMEOUT_TICK = 10'h009;
  localparam logic [9:0] A_TX_FLITS = 10'h010;
  localparam logic [9:0] A_RX_FLITS = 10'h011;
  localparam logic [9:0] A_DIR_UPDATES = 10'h012;
  localparam logic [9:0] A_VIOL_ILLEGAL = 10'h013;
  localparam logic [9:0] A_VIOL_STALE = 10'h014;
  localparam logic [9:0] A_VIOL_LOST = 10'h015;
  localparam logic [9:0] A_VIOL_POOL = 10'h016;
  localparam logic [9:0] A_LOG_DROPS = 10'h017;
  localparam logic [9:0] A_EVT_DROPS = 10'h018;
  localparam logic [9:0] A_BANK_HOLDS = 10'h019;
  localparam logic [9:0] A_LOG_COUNT = 10'h01A;
  localparam logic [9:0] A_OPEN_TAGS = 10'h01B;
  localparam logic [9:0] A_LOG_CTRL = 10'h01C;
  localparam logic [9:0] A_LOG_DATA0 = 10'h020;
  localparam logic [9:0] A_LOG_DATA3 = 10'h023;

  // crossing resets
  logic core_copy_n;
  logic host_rst_n;
  logic host_copy_n;
  logic host_cross_rst_n;
  logic core_cross_rst_n;

  cce_reset_sync u_host_reset (
    .clk      (hclk),
    .arst_n   (hrst_n),
    .test_mode(test_mode),
    .rst_n    (host_rst_n)
  );

  cce_reset_sync u_core_reset_copy (
    .clk      (hclk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (core_copy_n)
  );

  cce_reset_sync u_host_reset_copy (
    .clk      (free_clk),
    .arst_n   (hrst_n),
    .test_mode(test_mode),
    .rst_n    (host_copy_n)
  );

  assign host_cross_rst_n = host_rst_n & core_copy_n;
  assign core_cross_rst_n = rst_n & host_copy_n;

  // AHB slave
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        req_toggle;
  logic        ack_toggle_core;
  logic        ack_host;
  logic        core_ok_host;
  logic        core_ready;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] core_rdata;
  logic        core_error;

  logic        accept;
  logic [9:0]  word;
  logic        mapped;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & (state == IDLE);
  assign word = ahb_haddr[11:2];
  assign mapped = (word <= A_TIMEOUT_TICK)
               || (word >= A_TX_FLITS && word <= A_LOG_CTRL)
               || (word >= A_LOG_DATA0 && word <= A_LOG_DATA3);

  logic cross_up;

  cce_sync #(.WIDTH(1)) u_ack_sync (
    .clk  (hclk),
    .rst_n(host_cross_rst_n),
    .d    (ack_toggle_core),
    .q    (ack_host)
  );

  // kept running through hrst_n so that the first access after it is served
  cce_sync #(.WIDTH(1)) u_ready_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (core_ready),
    .q    (core_ok_host)
  );

  // follows the copy of the core reset only, so hrst_n alone leaves it set
  always_ff @(posedge hclk) begin
    if (!core_copy_n) begin
      cross_up <= 1'b0;
    end else begin
      cross_up <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'h0;
      access_word <= '0;
      access_write <= 1'b0;
      access_wdata <= 32'h0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (accept) begin
            access_word <= word;
            access_write <= ahb_hwrite;
            if (ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (word == A_ID) begin
              if (!ahb_hwrite) begin
                ahb_hrdata <= ID_VALUE;
              end
            end else if (!core_ok_host || !cross_up) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else begin
              state <= REQUEST;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
        REQUEST: begin
          access_wdata <= ahb_hwdata;
          state <= WAIT;
        end
        WAIT: begin
          if (!core_ok_host || !cross_up) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_host == req_toggle) begin
            if (core_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
              if (!access_write) begin
                ahb_hrdata <= core_rdata;
              end
            end
          end
        end
        default: begin
          // second cycle of the two-cycle ERROR response
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!host_cross_rst_n) begin
      req_toggle <= 1'b0;
    end else if (state == REQUEST) begin
      req_toggle <= ~req_toggle;
    end
  end

  // core side of the crossing
  logic req_core;
  logic pending;
  logic serve;
  logic carry_any;

  // synchronized on the free-running clock so that a waiting access wakes region 4
  cce_sync #(.WIDTH(1)) u_core_sync (
    .clk  (free_clk),
    .rst_n(core_cross_rst_n),
    .d    (req_toggle),
    .q    (req_core)
  );

  // An access waits while a counter carry is on its way to the upper half, so
  // that a read never sees a half-updated count. Nothing is served while the
  // crossing is in reset, because req_core clears on the free-running clock
  // and ack_toggle_core only once reg_busy has woken region 4.
  assign pending = req_core ^ ack_toggle_core;
  assign serve = pending & ~carry_any & core_cross_rst_n;

  logic do_write;
  logic do_read;

  assign do_write = serve & access_write & ~sweep_active;
  assign do_read = serve & ~access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_cross_rst_n) begin
      ack_toggle_core <= 1'b0;
      core_error <= 1'b0;
    end else begin
      if (serve) begin
        ack_toggle_core <= req_core;
        core_error <= sweep_active;
      end
    end
  end

  // counter inputs, sampled here first
  localparam int C_TX_FLITS = 0;
  localparam int C_RX_FLITS = 1;
  localparam int C_DIR_UPDATES = 2;
  localparam int C_VIOL = 3;
  localparam int C_LOG_DROPS = 7;
  localparam int C_EVT_DROPS = 8;
  localparam int C_BANK_HOLDS = 9;
  localparam int COUNTERS = 10;

  logic                      rx_seen;
  logic                      tx_seen;
  logic                      hold_seen;
  logic [NUM_BANKS-1:0]      dir_seen;
  logic [NUM_BANKS-1:0]      viol_seen;
  logic [NUM_BANKS-1:0][1:0] class_seen;
  logic [3:0]                log_drop_seen;
  logic [3:0]                evt_drop_seen;

  // the receive port is ungated, so its pulse is held here until region 4 runs
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      rx_seen <= 1'b0;
    end else begin
      rx_seen <= rx_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_seen <= 1'b0;
      hold_seen <= 1'b0;
      dir_seen <= '0;
      viol_seen <= '0;
      log_drop_seen <= 4'h0;
      evt_drop_seen <= 4'h0;
    end else begin
      tx_seen <= tx_sent;
      hold_seen <= bank_hold;
      dir_seen <= dir_update;
      viol_seen <= viol_valid;
      log_drop_seen <= log_drops;
      evt_drop_seen <= evt_drops;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      class_seen[b] <= viol_word[b*32+29 +: 2];
    end
  end

  // per-cycle sums
  logic [3:0]      dir_delta;
  logic [3:0][3:0] viol_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_delta <= 4'h0;
      viol_delta <= '0;
    end else begin
      dir_delta <= count_ones(dir_seen);
      for (int c = 0; c < 4; c++) begin
        viol_delta[c] <= count_class(viol_seen, class_seen, 2'(c));
      end
    end
  end

  function automatic logic [3:0] count_ones(input logic [NUM_BANKS-1:0] bits);
    count_ones = 4'h0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_ones = count_ones + 4'(bits[b]);
    end
  endfunction

  function automatic logic [3:0] count_class(input logic [NUM_BANKS-1:0] valid,
                                             input logic [NUM_BANKS-1:0][1:0] classes,
                                             input logic [1:0] class_code);
    count_class = 4'h0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_class = count_class + 4'(valid[b] && classes[b] == class_code);
    end
  endfunction

  // counters in two halves with a registered carry between them
  logic [COUNTERS-1:0][3:0]  delta;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       carry;

  always_comb begin
    delta[C_TX_FLITS] = 4'(tx_seen);
    delta[C_RX_FLITS] = 4'(rx_seen);
    delta[C_DIR_UPDATES] = dir_delta;
    for (int c = 0; c < 4; c++) begin
      delta[C_VIOL + c] = viol_delta[c];
    end
    delta[C_LOG_DROPS] = log_drop_seen;
    delta[C_EVT_DROPS] = evt_drop_seen;
    delta[C_BANK_HOLDS] = 4'(hold_seen);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        {carry[i], count_low[i]} <= 17'(count_low[i]) + 17'(delta[i]);
        count_high[i] <= count_high[i] + 16'(carry[i]);
      end
    end
  end

  assign carry_any = |carry;

  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter[i] = {count_high[i], count_low[i]};
    end
  end

  // configuration registers; a command applies after an AHB write of the same cycle
  logic [3:0][31:0] seed;
  logic [7:0]       log_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_enable <= 1'b0;
      role <= 1'b0;
      event_enable <= 1'b0;
      gate_force <= 4'h0;
      seed[0] <= 32'h0000_0001;
      seed[1] <= 32'h80A4_85A3;
      seed[2] <= 32'h8020_8402;
      seed[3] <= 32'h0010_04B1;
      source_enable <= 4'hF;
      snoop_enable <= 1'b1;
      memory_enable <= 1'b1;
      timeout_tick <= 16'd256;
      log_index <= 8'h0;
      log_read_req <= 1'b0;
      log_clear <= 1'b0;
    end else begin
      log_read_req <= 1'b0;
      log_clear <= 1'b0;
      if (do_write) begin
        case (access_word)
          A_CTRL: begin
            gen_enable <= access_wdata[0];
            role <= access_wdata[1];
            event_enable <= access_wdata[2];
          end
          A_GATE_CTRL: gate_force <= access_wdata[3:0];
          A_GEN_MIX: begin
            source_enable <= access_wdata[3:0];
            snoop_enable <= access_wdata[8];
            memory_enable <= access_wdata[9];
          end
          A_TIMEOUT_TICK: timeout_tick <= access_wdata[15:0];
          A_LOG_CTRL: begin
            log_index <= access_wdata[7:0];
            log_read_req <= 1'b1;
            log_clear <= access_wdata[31];
          end
          default: begin
          end
        endcase
        for (int s = 0; s < 4; s++) begin
          if (access_word == A_SEED0 + 10'(s)) begin
            seed[s] <= access_wdata;
          end
        end
      end
      if (cmd_start) begin
        gen_enable <= 1'b1;
      end
      if (cmd_stop) begin
        gen_enable <= 1'b0;
      end
      if (cmd_seed) begin
        seed[cmd_seed_index] <= cmd_seed_value;
      end
    end
  end

  assign seeds = {seed[3], seed[2], seed[1], seed[0]};
  assign log_read_index = log_index;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    case (access_word)
      A_CTRL: read_value = {29'h0, event_enable, role, gen_enable};
      A_STATUS: read_value = {8'h0, 8'(NUM_BANKS), 8'h0, gate_open, 3'h0, sweep_active};
      A_GATE_CTRL: read_value = {28'h0, gate_force};
      A_GEN_MIX: read_value = {22'h0, memory_enable, snoop_enable, 4'h0, source_enable};
      A_TIMEOUT_TICK: read_value = {16'h0, timeout_tick};
      A_TX_FLITS: read_value = counter[C_TX_FLITS];
      A_RX_FLITS: read_value = counter[C_RX_FLITS];
      A_DIR_UPDATES: read_value = counter[C_DIR_UPDATES];
      A_VIOL_ILLEGAL: read_value = counter[C_VIOL];
      A_VIOL_STALE: read_value = counter[C_VIOL + 1];
      A_VIOL_LOST: read_value = counter[C_VIOL + 2];
      A_VIOL_POOL: read_value = counter[C_VIOL + 3];
      A_LOG_DROPS: read_value = counter[C_LOG_DROPS];
      A_EVT_DROPS: read_value = counter[C_EVT_DROPS];
      A_BANK_HOLDS: read_value = counter[C_BANK_HOLDS];
      A_LOG_COUNT: read_value = {23'h0, log_count};
      A_OPEN_TAGS: read_value = {23'h0, open_tags};
      A_LOG_CTRL: read_value = {24'h0, log_index};
      default: begin
        if (access_word >= A_SEED0 && access_word <= A_SEED3) begin
          read_value = seed[access_word[1:0]];
        end
        if (access_word >= A_LOG_DATA0 && access_word <= A_LOG_DATA3) begin
          read_value = log_read_data[access_word[1:0]*32 +: 32];
        end
      end
    endcase
  end

  // no reset, because the hclk side can still take a served read after the
  // core reset has begun
  always_ff @(posedge clk) begin
    if (do_read) begin
      core_rdata <= read_value;
    end
  end

  assign reg_busy = pending | ~core_cross_rst_n | (core_ready == sweep_active)
                  | tx_seen | hold_seen | (dir_seen != '0) | (viol_seen != '0)
                  | (log_drop_seen != 4'h0) | (evt_drop_seen != 4'h0)
                  | (dir_delta != 4'h0) | (viol_delta != '0) | carry_any
                  | log_read_req | log_clear;

endmodule
