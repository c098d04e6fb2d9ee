`timescale 1ns/1ps

import cce_pkg::*;

`include "cce_tb_peer.sv"
`include "cce_tb_edges.sv"

module whitecap_cce_tb;

  real core_period = 1.0;
  real emu_period = 5.0;
  real hclk_period = 4.0;

  logic core_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic emu_rst_n = 1'b0;
  logic hrst_n = 1'b0;

  logic [527:0] rx_flit = '0;
  logic rx_valid = 1'b0;
  logic [15:0] rx_credit;
  logic [527:0] tx_flit;
  logic tx_valid;
  logic [15:0] tx_credit = '0;
  logic [63:0] emu_cmd_data = '0;
  logic emu_cmd_valid = 1'b0;
  logic emu_cmd_ready;
  logic [63:0] emu_evt_data;
  logic emu_evt_valid;
  logic emu_evt_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks at their own periods, from unrelated phases
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    #0.137;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.31;
    forever #(emu_period / 2.0) emu_clk = ~emu_clk;
  end

  initial begin
    #0.77;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // the edge link drives every input but the clocks while its tests run
  bit edge_link = 1'b0;
  logic edge_core_rst_n;
  logic edge_emu_rst_n;
  logic edge_hrst_n;
  logic [527:0] edge_rx_flit;
  logic edge_rx_valid;
  logic [15:0] edge_tx_credit;
  logic [63:0] edge_cmd_data;
  logic edge_cmd_valid;
  logic edge_evt_ready;
  logic edge_hsel;
  logic [11:0] edge_haddr;
  logic [1:0] edge_htrans;
  logic edge_hwrite;
  logic [2:0] edge_hsize;
  logic [31:0] edge_hwdata;

  whitecap_cce dut (
    .core_clk(core_clk),
    .core_rst_n(edge_link ? edge_core_rst_n : core_rst_n),
    .rx_flit(edge_link ? edge_rx_flit : rx_flit),
    .rx_valid(edge_link ? edge_rx_valid : rx_valid),
    .rx_credit(rx_credit),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_credit(edge_link ? edge_tx_credit : tx_credit),
    .emu_clk(emu_clk),
    .emu_rst_n(edge_link ? edge_emu_rst_n : emu_rst_n),
    .emu_cmd_data(edge_link ? edge_cmd_data : emu_cmd_data),
    .emu_cmd_valid(edge_link ? edge_cmd_valid : emu_cmd_valid),
    .emu_cmd_ready(emu_cmd_ready),
    .emu_evt_data(emu_evt_data),
    .emu_evt_valid(emu_evt_valid),
    .emu_evt_ready(edge_link ? edge_evt_ready : emu_evt_ready),
    .hclk(hclk),
    .hrst_n(edge_link ? edge_hrst_n : hrst_n),
    .ahb_hsel(edge_link ? edge_hsel : ahb_hsel),
    .ahb_haddr(edge_link ? edge_haddr : ahb_haddr),
    .ahb_htrans(edge_link ? edge_htrans : ahb_htrans),
    .ahb_hwrite(edge_link ? edge_hwrite : ahb_hwrite),
    .ahb_hsize(edge_link ? edge_hsize : ahb_hsize),
    .ahb_hwdata(edge_link ? edge_hwdata : ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  cce_tb_edges edges (
    .core_clk(core_clk),
    .emu_clk(emu_clk),
    .hclk(hclk),
    .core_rst_n(edge_core_rst_n),
    .emu_rst_n(edge_emu_rst_n),
    .hrst_n(edge_hrst_n),
    .rx_flit(edge_rx_flit),
    .rx_valid(edge_rx_valid),
    .rx_credit(rx_credit),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_credit(edge_tx_credit),
    .emu_cmd_data(edge_cmd_data),
    .emu_cmd_valid(edge_cmd_valid),
    .emu_cmd_ready(emu_cmd_ready),
    .emu_evt_data(emu_evt_data),
    .emu_evt_valid(emu_evt_valid),
    .emu_evt_ready(edge_evt_ready),
    .ahb_hsel(edge_hsel),
    .ahb_haddr(edge_haddr),
    .ahb_htrans(edge_htrans),
    .ahb_hwrite(edge_hwrite),
    .ahb_hsize(edge_hsize),
    .ahb_hwdata(edge_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  cce_tb_peer peer = new();

  `include "cce_tb_ports.sv"
  `include "cce_tb_tests.sv"
  `include "cce_tb_crossing.sv"
  `include "cce_tb_role.sv"
  `include "cce_tb_generator.sv"

endmodule
