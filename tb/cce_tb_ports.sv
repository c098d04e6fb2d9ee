  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_GATE_CTRL = 12'h00C;
  localparam logic [11:0] A_SEED0 = 12'h010;
  localparam logic [31:0] SEED_RESET [4] = '{32'h0000_0001, 32'h80A4_85A3, 32'h8020_8402, 32'h0010_04B1};
  localparam logic [11:0] A_GEN_MIX = 12'h020;
  localparam logic [11:0] A_TIMEOUT_TICK = 12'h024;
  localparam logic [11:0] A_TX_FLITS = 12'h040;
  localparam logic [11:0] A_RX_FLITS = 12'h044;
  localparam logic [11:0] A_DIR_UPDATES = 12'h048;
  localparam logic [11:0] A_VIOL_ILLEGAL = 12'h04C;
  localparam logic [11:0] A_VIOL_LOST = 12'h054;
  localparam logic [11:0] A_LOG_DROPS = 12'h05C;
  localparam logic [11:0] A_EVT_DROPS = 12'h060;
  localparam logic [11:0] A_BANK_HOLDS = 12'h064;
  localparam logic [11:0] A_LOG_COUNT = 12'h068;
  localparam logic [11:0] A_OPEN_TAGS = 12'h06C;
  localparam logic [11:0] A_LOG_CTRL = 12'h070;
  localparam logic [11:0] A_LOG_DATA0 = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h57C0_0100;


  always @(posedge core_clk) if (!edge_link) begin
    peer.core_edge(core_rst_n, tx_valid, tx_flit, rx_credit);
    tx_credit <= peer.tx_credit_value;
    if (peer.next_valid) begin
      rx_flit <= peer.next_flit;
      rx_valid <= 1'b1;
    end else begin
      rx_flit <= peer.idle_noise ? {17{peer.random_word()}} : '0;
      rx_valid <= 1'b0;
    end
  end

  // AHB-Lite master, one transfer at a time

  int ahb_address_edge = 0;
  int hrst_low_edges = 0;
  int hrst_high_edges = 0;

  // signals change a quarter peer.cycle after the sampling edge, because the
  // simulator runs non-blocking assignments of a task as blocking ones
  task automatic bus_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    aborted = 1'b0;
    error = 1'b0;
    rdata = 32'h0;
    // the slave takes its first address phase at the fifth edge that samples hrst_n high
    do begin
      @(posedge hclk);
      #(hclk_period / 4.0);
    end while (hrst_n && hrst_high_edges < 4);
    if (!hrst_n) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
      if (!hrst_n)
        aborted = 1'b1;
    end while (!aborted && !ahb_hreadyout);
    ahb_address_edge = peer.edge_count;
    #(hclk_period / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (aborted)
      return;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      if (!hrst_n)
        aborted = 1'b1;
    end while (!aborted && !ahb_hreadyout);
    if (aborted)
      return;
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // one master process holds the transfer code; tasks hand it their transfers
  logic [11:0] bus_addr;
  bit bus_write;
  logic [31:0] bus_wdata;
  logic [2:0] bus_size;
  logic [31:0] bus_rdata;
  bit bus_error;
  bit bus_aborted;
  bit bus_request = 1'b0;

  initial
    forever begin
      wait (bus_request);
      bus_transfer(bus_addr, bus_write, bus_wdata, bus_size, bus_rdata, bus_error, bus_aborted);
      bus_request = 1'b0;
    end

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    wait (!bus_request);
    bus_addr = addr;
    bus_write = write;
    bus_wdata = wdata;
    bus_size = size;
    bus_request = 1'b1;
    wait (!bus_request);
    rdata = bus_rdata;
    error = bus_error;
    aborted = bus_aborted;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(addr, 1'b0, 32'h0, 3'd2, data, error, aborted);
    if (aborted)
      peer.fail($sformatf("read of %h cut by hrst_n", addr));
    else if (error)
      peer.fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    bit aborted;
    logic [31:0] unused;
    ahb_access(addr, 1'b1, data, 3'd2, unused, error, aborted);
    if (aborted)
      peer.fail($sformatf("write of %h cut by hrst_n", addr));
    else if (error)
      peer.fail($sformatf("write of %h answered ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value)
      peer.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic reg_expect_error(input logic [11:0] addr, input bit write, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_access(addr, write, 32'h0, size, data, error, aborted);
    if (!aborted && !error)
      peer.fail($sformatf("%s: access to %h not answered with ERROR", what, addr));
  endtask

  // ERROR is a two-peer.cycle response, and the slave is ready during reset
  logic prev_hresp = 1'b0;
  logic prev_hreadyout = 1'b1;

  always @(posedge hclk) if (!edge_link) begin
    if (!hrst_n) begin
      hrst_low_edges++;
      hrst_high_edges = 0;
      if (hrst_low_edges >= 2 && !ahb_hreadyout)
        peer.fail("ahb_hreadyout low during hrst_n");
    end else begin
      hrst_low_edges = 0;
      hrst_high_edges++;
      if (ahb_hresp && ahb_hreadyout && !(prev_hresp && !prev_hreadyout) && hrst_high_edges > 1)
        peer.fail("ERROR response without its first cycle");
      if (prev_hresp && !prev_hreadyout && !(ahb_hresp && ahb_hreadyout) && hrst_high_edges > 1)
        peer.fail("ERROR response without its second cycle");
    end
    prev_hresp = ahb_hresp;
    prev_hreadyout = ahb_hreadyout;
  end


  always @(posedge emu_clk) if (!edge_link) begin
    bit accepted;
    accepted = 1'b0;
    if (emu_cmd_valid && emu_cmd_ready) begin
      peer.command_taken(emu_cmd_data, !emu_rst_n || !core_rst_n || peer.core_low_emu_edges > 0);
      accepted = 1'b1;
    end
    if (emu_evt_valid && emu_evt_ready) begin
      case (emu_evt_data[63:56])
        8'h01: begin
          if (emu_evt_data[55:32] != 24'h0)
            peer.fail($sformatf("violation event %h has bits 55:32 set", emu_evt_data));
          peer.violation_event(emu_evt_data[31:0]);
        end
        8'h02: peer.marker_event(emu_evt_data[55:0]);
        default: peer.fail($sformatf("event %h of unknown kind", emu_evt_data));
      endcase
    end

    // reset rules
    peer.emu_low_edges = emu_rst_n ? 0 : peer.emu_low_edges + 1;
    peer.core_low_emu_edges = core_rst_n ? 0 : peer.core_low_emu_edges + 1;
    if (peer.emu_low_edges >= 2 || peer.core_low_emu_edges >= 3) begin
      if (emu_cmd_ready)
        peer.fail($sformatf("emu_cmd_ready high while a side of the command FIFO is in reset (%0d emu edges in emu_rst_n, %0d in core_rst_n)",
                            peer.emu_low_edges, peer.core_low_emu_edges));
      if (emu_evt_valid)
        peer.fail("emu_evt_valid high while a side of the event FIFO is in reset");
    end
    if (peer.emu_low_edges > 0 || peer.core_low_emu_edges > 0) begin
      peer.emu_since_release = 0;
      peer.ready_seen = 1'b0;
    end else begin
      peer.emu_since_release++;
      if (emu_cmd_ready)
        peer.ready_seen = 1'b1;
      if (peer.emu_since_release == 9 && !peer.ready_seen && peer.emu_expect_ready)
        peer.fail("emu_cmd_ready not up within 8 emu_clk edges of the reset release");
    end

    if (accepted)
      void'(peer.command_queue.pop_front());
    if (!emu_cmd_valid || accepted) begin
      if (peer.command_queue.size() > 0 && peer.chance(peer.command_rate)) begin
        emu_cmd_valid <= 1'b1;
        emu_cmd_data <= peer.command_queue[0];
      end else begin
        emu_cmd_valid <= 1'b0;
        emu_cmd_data <= 64'h0;
      end
    end
    emu_evt_ready <= !peer.event_hold && peer.chance(peer.event_ready_rate);
  end


  task automatic log_read(input int index, output logic [127:0] record);
    logic [31:0] word;
    reg_write(A_LOG_CTRL, 32'(index));
    for (int w = 0; w < 4; w++) begin
      reg_read(A_LOG_DATA0 + 12'(4 * w), word);
      record[32 * w +: 32] = word;
    end
  endtask

  task automatic log_read_new();
    logic [31:0] count;
    logic [127:0] record;
    reg_read(A_LOG_COUNT, count);
    while (peer.log_records_read < int'(count)) begin
      log_read(peer.log_records_read, record);
      peer.log_check_record(peer.log_records_read, record);
      peer.log_records_read++;
    end
  endtask

  task automatic log_clear();
    reg_write(A_LOG_CTRL, 32'h8000_0000);
    reg_expect(A_LOG_COUNT, 32'h0, "log count after clear");
    peer.log_records_read = 0;
    peer.log_words_read = 0;
    reg_read(A_LOG_DROPS, peer.log_drops_base);
    peer.log_from_index = peer.expected.size();
  endtask
