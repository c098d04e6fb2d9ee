`timescale 1ns/1ps

module xprop_tb;

  logic         core_clk = 1'b0;
  logic         emu_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         emu_rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic [527:0] rx_flit = '0;
  logic         rx_valid = 1'b0;
  logic [15:0]  tx_credit = '0;
  logic [63:0]  emu_cmd_data = '0;
  logic         emu_cmd_valid = 1'b0;
  logic         emu_evt_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire [15:0]  rx_credit;
  wire [527:0] tx_flit;
  wire         tx_valid;
  wire         emu_cmd_ready;
  wire [63:0]  emu_evt_data;
  wire         emu_evt_valid;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [15:0]  scan_out;

  whitecap_cce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_flit       (rx_flit),
    .rx_valid      (rx_valid),
    .rx_credit     (rx_credit),
    .tx_flit       (tx_flit),
    .tx_valid      (tx_valid),
    .tx_credit     (tx_credit),
    .emu_clk       (emu_clk),
    .emu_rst_n     (emu_rst_n),
    .emu_cmd_data  (emu_cmd_data),
    .emu_cmd_valid (emu_cmd_valid),
    .emu_cmd_ready (emu_cmd_ready),
    .emu_evt_data  (emu_evt_data),
    .emu_evt_valid (emu_evt_valid),
    .emu_evt_ready (emu_evt_ready),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // start state
  // With +start=FILE every flop and latch of the netlist loads its entry of
  // FILE in the first 30 ps, before any clock edge; without it all start at x.
  bit   random_start = 1'b0;
  logic start_state [0:262143];
  string start_file;

  initial begin
    if ($value$plusargs("start=%s", start_file)) begin
      random_start = 1'b1;
      $readmemb(start_file, start_state);
    end
  end

  // clocks
  always #0.5 core_clk = ~core_clk;
  always #2.5 emu_clk = ~emu_clk;
  always #2.0 hclk = ~hclk;

  // resets at their minimum lengths, released between clock edges
  initial begin
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge emu_clk);
    @(negedge emu_clk);
    emu_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
  end

  // ready points
  // core: edge 131 after the edge that first samples core_rst_n high, when
  // rx_credit starts the initial grant
  // emu: 8 emu_clk edges after the later of the emulator and core releases
  // hclk: the fifth hclk edge that samples hrst_n high
  logic core_ready = 1'b0;
  logic emu_ready = 1'b0;
  logic host_ready = 1'b0;

  initial begin
    wait (core_rst_n);
    repeat (131) @(posedge core_clk);
    core_ready = 1'b1;
  end

  initial begin
    wait (core_rst_n && emu_rst_n);
    repeat (8) @(posedge emu_clk);
    emu_ready = 1'b1;
  end

  initial begin
    wait (hrst_n);
    repeat (5) @(posedge hclk);
    host_ready = 1'b1;
  end

  // control outputs, sampled between edges of their own clock
  int errors = 0;
  int samples = 0;

  task automatic judge(input string name, input logic [15:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        errors++;
        if (width > 1) $display("unknown %s[%0d] %b %0.3f", name, i, value[i], $realtime);
        else $display("unknown %s %b %0.3f", name, value[i], $realtime);
      end
    end
    samples++;
  endtask

  // idle in reset
  // After every rising edge that samples a reset low, the ports that reset
  // holds idle must be idle at the next falling edge. The core reset also
  // holds the emulator ports, through its copy on the emulator side.
  logic core_held = 1'b0;
  logic emu_held = 1'b0;
  logic host_held = 1'b0;
  int   core_edge = 0;
  int   emu_edge = 0;
  int   host_edge = 0;
  int   busy = 0;

  always @(posedge core_clk) begin
    core_held <= !core_rst_n;
    core_edge <= core_rst_n ? 0 : core_edge + 1;
  end

  always @(posedge emu_clk) begin
    emu_held <= !emu_rst_n || !core_rst_n;
    emu_edge <= (emu_rst_n && core_rst_n) ? 0 : emu_edge + 1;
  end

  always @(posedge hclk) begin
    host_held <= !hrst_n;
    host_edge <= hrst_n ? 0 : host_edge + 1;
  end

  task automatic idle(input string name, input logic [15:0] value, input logic [15:0] expected, input int edge_count);
    if (value !== expected) begin
      busy++;
      $display("busy %s %h %0.3f %0d", name, value, $realtime, edge_count);
    end
    samples++;
  endtask

  always @(negedge core_clk) begin
    if (core_held) begin
      idle("tx_valid", {15'b0, tx_valid}, 16'h0, core_edge);
      idle("rx_credit", rx_credit, 16'h0, core_edge);
    end
  end

  always @(negedge emu_clk) begin
    if (emu_held) begin
      idle("emu_cmd_ready", {15'b0, emu_cmd_ready}, 16'h0, emu_edge);
      idle("emu_evt_valid", {15'b0, emu_evt_valid}, 16'h0, emu_edge);
    end
  end

  always @(negedge hclk) begin
    if (host_held) begin
      idle("ahb_hreadyout", {15'b0, ahb_hreadyout}, 16'h1, host_edge);
      idle("ahb_hresp", {15'b0, ahb_hresp}, 16'h0, host_edge);
    end
  end

  // the initial credit grant shows that the core left reset and swept
  logic granted = 1'b0;

  always @(negedge core_clk) begin
    if (core_ready && rx_credit !== 16'h0 && !$isunknown(rx_credit)) granted = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_ready) begin
      judge("tx_valid", {15'b0, tx_valid}, 1);
      judge("rx_credit", rx_credit, 16);
    end
  end

  always @(negedge emu_clk) begin
    if (emu_ready) begin
      judge("emu_cmd_ready", {15'b0, emu_cmd_ready}, 1);
      judge("emu_evt_valid", {15'b0, emu_evt_valid}, 1);
    end
  end

  always @(negedge hclk) begin
    if (host_ready) begin
      judge("ahb_hreadyout", {15'b0, ahb_hreadyout}, 1);
      judge("ahb_hresp", {15'b0, ahb_hresp}, 1);
    end
  end

  // data outputs are counted, not judged
  function automatic int unknown_bits(input logic [527:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  // second reset
  // Each reset is asserted again between edges, once the block is running,
  // and held for its minimum length.
  logic second_done = 1'b0;

  initial begin
    wait (core_ready && emu_ready && host_ready);
    repeat (256) @(posedge core_clk);
    #0.3 core_rst_n = 1'b0;
    #7.1 emu_rst_n = 1'b0;
    #2.9 hrst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge emu_clk);
        @(negedge emu_clk);
        emu_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hrst_n = 1'b1;
      end
    join
    repeat (8) @(posedge emu_clk);
    second_done = 1'b1;
  end

  initial begin
    wait (core_ready && emu_ready && host_ready);
    repeat (256) @(posedge core_clk);
    @(negedge core_clk);
    $display("final tx_valid %b rx_credit %h emu_cmd_ready %b emu_evt_valid %b ahb_hreadyout %b ahb_hresp %b",
             tx_valid, rx_credit, emu_cmd_ready, emu_evt_valid, ahb_hreadyout, ahb_hresp);
    wait (second_done);
    $display("control samples %0d, unknown %0d, busy in reset %0d", samples, errors, busy);
    $display("data outputs unknown (not judged): tx_flit %0d, emu_evt_data %0d, ahb_hrdata %0d, scan_out %0d",
             unknown_bits(tx_flit, 528), unknown_bits({464'b0, emu_evt_data}, 64),
             unknown_bits({496'b0, ahb_hrdata}, 32), unknown_bits({512'b0, scan_out}, 16));
    if (!granted) $display("no rx_credit grant after the core reset");
    if (errors == 0 && busy == 0 && samples > 0 && granted) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("XPROP FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
