// Top level of the QoS regulator: shared spine logic and eight port partitions.
module qos_regulator (
  input  logic          link_clk,
  input  logic          hclk,
  input  logic          link_rst_n,
  input  logic          hresetn,

  input  logic [7:0]    net_req_valid,
  output logic [7:0]    net_req_ready,
  input  logic [1023:0] net_req_desc,
  output logic [7:0]    net_cpl_valid,
  input  logic [7:0]    net_cpl_ready,
  output logic [255:0]  net_cpl_data,

  output logic [7:0]    link_req_valid,
  input  logic [7:0]    link_req_ready,
  output logic [1023:0] link_req_desc,
  output logic [55:0]   link_req_tag,
  input  logic [7:0]    link_cpl_valid,
  output logic [7:0]    link_cpl_ready,
  input  logic [255:0]  link_cpl_data,

  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]   scan_in,            // bits 47:32 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]   scan_out
);

  // RESETS
  // Copies 0 to 7 sit at the partitions' west edges, copy 8 at mid-spine.
  logic [8:0] link_reset_n;
  logic [0:0] fabric_reset_n;

  reset_sync #(.COPIES(9)) u_link_reset (
    .clk         (link_clk),
    .async_rst_n (link_rst_n),
    .rst_n       (link_reset_n)
  );

  reset_sync #(.COPIES(1)) u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .rst_n       (fabric_reset_n)
  );

  // TIMESTAMP
  logic [31:0]  timestamp_count;
  logic [159:0] ts_value;

  timestamp u_timestamp (
    .clk        (link_clk),
    .rst_n      (link_reset_n[8]),
    .count      (timestamp_count),
    .port_value (ts_value)
  );

  // CROSSBAR
  logic [7:0]    port_req_valid;
  logic [7:0]    port_req_ready;
  logic [1023:0] port_req_desc;

  steer_xbar u_steer_xbar (
    .clk            (link_clk),
    .edge_rst_n     (link_reset_n[7:0]),
    .spine_rst_n    (link_reset_n[8]),
    .test_enable    (scan_en),
    .net_req_valid  (net_req_valid),
    .net_req_ready  (net_req_ready),
    .net_req_desc   (net_req_desc),
    .port_req_valid (port_req_valid),
    .port_req_ready (port_req_ready),
    .port_req_desc  (port_req_desc)
  );

  // COMPLETION MERGE
  logic [7:0]   port_cpl_valid;
  logic [7:0]   port_cpl_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] port_cpl_data;              // bits 31:27 of a completion are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [215:0] merge_cpl_data;

  for (genvar p = 0; p < 8; p++) begin : g_cpl_data
    assign merge_cpl_data[27*p +: 27] = port_cpl_data[32*p +: 27];
  end

  cpl_merge u_cpl_merge (
    .clk            (link_clk),
    .edge_rst_n     (link_reset_n[7:0]),
    .spine_rst_n    (link_reset_n[8]),
    .test_enable    (scan_en),
    .port_cpl_valid (port_cpl_valid),
    .port_cpl_ready (port_cpl_ready),
    .port_cpl_data  (merge_cpl_data),
    .net_cpl_valid  (net_cpl_valid),
    .net_cpl_ready  (net_cpl_ready),
    .net_cpl_data   (net_cpl_data)
  );

  // REGISTER BRIDGE
  logic         bridge_start;
  logic         bridge_write;
  logic [15:2]  bridge_address;
  logic         bridge_idle;
  logic         bridge_response_valid;
  logic         bridge_response_error;
  logic [31:0]  bridge_response_data;
  logic         link_reset;
  logic [7:0]   ctl_req_valid;
  logic [7:0]   ctl_req_write;
  logic [79:0]  ctl_req_addr;
  logic [255:0] ctl_req_wdata;
  logic [7:0]   ctl_rsp_valid;
  logic [255:0] ctl_rsp_rdata;

  ahb_slave u_ahb_slave (
    .clk                   (hclk),
    .rst_n                 (fabric_reset_n[0]),
    .pin_rst_n             (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .bridge_start          (bridge_start),
    .bridge_write          (bridge_write),
    .bridge_address        (bridge_address),
    .bridge_idle           (bridge_idle),
    .bridge_response_valid (bridge_response_valid),
    .bridge_response_error (bridge_response_error),
    .bridge_response_data  (bridge_response_data),
    .link_reset            (link_reset)
  );

  ctl_bridge u_ctl_bridge (
    .hclk           (hclk),
    .hclk_rst_n     (fabric_reset_n[0]),
    .start          (bridge_start),
    .start_write    (bridge_write),
    .start_address  (bridge_address),
    .write_data     (ahb_hwdata),
    .idle           (bridge_idle),
    .response_valid (bridge_response_valid),
    .response_error (bridge_response_error),
    .response_data  (bridge_response_data),
    .link_reset     (link_reset),
    .link_clk       (link_clk),
    .spine_rst_n    (link_reset_n[8]),
    .edge_rst_n     (link_reset_n[7:0]),
    .timestamp      (timestamp_count),
    .ctl_req_valid  (ctl_req_valid),
    .ctl_req_write  (ctl_req_write),
    .ctl_req_addr   (ctl_req_addr),
    .ctl_req_wdata  (ctl_req_wdata),
    .ctl_rsp_valid  (ctl_rsp_valid),
    .ctl_rsp_rdata  (ctl_rsp_rdata)
  );

  // PARTITIONS
  qos_port u_port0 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[0]),
    .req_in_valid   (port_req_valid[0]),
    .req_in_ready   (port_req_ready[0]),
    .req_in_desc    (port_req_desc[127:0]),
    .cpl_out_valid  (port_cpl_valid[0]),
    .cpl_out_ready  (port_cpl_ready[0]),
    .cpl_out_data   (port_cpl_data[31:0]),
    .ctl_req_valid  (ctl_req_valid[0]),
    .ctl_req_write  (ctl_req_write[0]),
    .ctl_req_addr   (ctl_req_addr[9:0]),
    .ctl_req_wdata  (ctl_req_wdata[31:0]),
    .ctl_rsp_valid  (ctl_rsp_valid[0]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[31:0]),
    .ts_value       (ts_value[19:0]),
    .link_req_valid (link_req_valid[0]),
    .link_req_ready (link_req_ready[0]),
    .link_req_desc  (link_req_desc[127:0]),
    .link_req_tag   (link_req_tag[6:0]),
    .link_cpl_valid (link_cpl_valid[0]),
    .link_cpl_ready (link_cpl_ready[0]),
    .link_cpl_data  (link_cpl_data[31:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  qos_port u_port1 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[1]),
    .req_in_valid   (port_req_valid[1]),
    .req_in_ready   (port_req_ready[1]),
    .req_in_desc    (port_req_desc[255:128]),
    .cpl_out_valid  (port_cpl_valid[1]),
    .cpl_out_ready  (port_cpl_ready[1]),
    .cpl_out_data   (port_cpl_data[63:32]),
    .ctl_req_valid  (ctl_req_valid[1]),
    .ctl_req_write  (ctl_req_write[1]),
    .ctl_req_addr   (ctl_req_addr[19:10]),
    .ctl_req_wdata  (ctl_req_wdata[63:32]),
    .ctl_rsp_valid  (ctl_rsp_valid[1]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[63:32]),
    .ts_value       (ts_value[39:20]),
    .link_req_valid (link_req_valid[1]),
    .link_req_ready (link_req_ready[1]),
    .link_req_desc  (link_req_desc[255:128]),
    .link_req_tag   (link_req_tag[13:7]),
    .link_cpl_valid (link_cpl_valid[1]),
    .link_cpl_ready (link_cpl_ready[1]),
    .link_cpl_data  (link_cpl_data[63:32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  qos_port u_port2 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[2]),
    .req_in_valid   (port_req_valid[2]),
    .req_in_ready   (port_req_ready[2]),
    .req_in_desc    (port_req_desc[383:256]),
    .cpl_out_valid  (port_cpl_valid[2]),
    .cpl_out_ready  (port_cpl_ready[2]),
    .cpl_out_data   (port_cpl_data[95:64]),
    .ctl_req_valid  (ctl_req_valid[2]),
    .ctl_req_write  (ctl_req_write[2]),
    .ctl_req_addr   (ctl_req_addr[29:20]),
    .ctl_req_wdata  (ctl_req_wdata[95:64]),
    .ctl_rsp_valid  (ctl_rsp_valid[2]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[95:64]),
    .ts_value       (ts_value[59:40]),
    .link_req_valid (link_req_valid[2]),
    .link_req_ready (link_req_ready[2]),
    .link_req_desc  (link_req_desc[383:256]),
    .link_req_tag   (link_req_tag[20:14]),
    .link_cpl_valid (link_cpl_valid[2]),
    .link_cpl_ready (link_cpl_ready[2]),
    .link_cpl_data  (link_cpl_data[95:64]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  qos_port u_port3 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[3]),
    .req_in_valid   (port_req_valid[3]),
    .req_in_ready   (port_req_ready[3]),
    .req_in_desc    (port_req_desc[511:384]),
    .cpl_out_valid  (port_cpl_valid[3]),
    .cpl_out_ready  (port_cpl_ready[3]),
    .cpl_out_data   (port_cpl_data[127:96]),
    .ctl_req_valid  (ctl_req_valid[3]),
    .ctl_req_write  (ctl_req_write[3]),
    .ctl_req_addr   (ctl_req_addr[39:30]),
    .ctl_req_wdata  (ctl_req_wdata[127:96]),
    .ctl_rsp_valid  (ctl_rsp_valid[3]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[127:96]),
    .ts_value       (ts_value[79:60]),
    .link_req_valid (link_req_valid[3]),
    .link_req_ready (link_req_ready[3]),
    .link_req_desc  (link_req_desc[511:384]),
    .link_req_tag   (link_req_tag[27:21]),
    .link_cpl_valid (link_cpl_valid[3]),
    .link_cpl_ready (link_cpl_ready[3]),
    .link_cpl_data  (link_cpl_data[127:96]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  qos_port u_port4 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[4]),
    .req_in_valid   (port_req_valid[4]),
    .req_in_ready   (port_req_ready[4]),
    .req_in_desc    (port_req_desc[639:512]),
    .cpl_out_valid  (port_cpl_valid[4]),
    .cpl_out_ready  (port_cpl_ready[4]),
    .cpl_out_data   (port_cpl_data[159:128]),
    .ctl_req_valid  (ctl_req_valid[4]),
    .ctl_req_write  (ctl_req_write[4]),
    .ctl_req_addr   (ctl_req_addr[49:40]),
    .ctl_req_wdata  (ctl_req_wdata[159:128]),
    .ctl_rsp_valid  (ctl_rsp_valid[4]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[159:128]),
    .ts_value       (ts_value[99:80]),
    .link_req_valid (link_req_valid[4]),
    .link_req_ready (link_req_ready[4]),
    .link_req_desc  (link_req_desc[639:512]),
    .link_req_tag   (link_req_tag[34:28]),
    .link_cpl_valid (link_cpl_valid[4]),
    .link_cpl_ready (link_cpl_ready[4]),
    .link_cpl_data  (link_cpl_data[159:128]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  qos_port u_port5 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[5]),
    .req_in_valid   (port_req_valid[5]),
    .req_in_ready   (port_req_ready[5]),
    .req_in_desc    (port_req_desc[767:640]),
    .cpl_out_valid  (port_cpl_valid[5]),
    .cpl_out_ready  (port_cpl_ready[5]),
    .cpl_out_data   (port_cpl_data[191:160]),
    .ctl_req_valid  (ctl_req_valid[5]),
    .ctl_req_write  (ctl_req_write[5]),
    .ctl_req_addr   (ctl_req_addr[59:50]),
    .ctl_req_wdata  (ctl_req_wdata[191:160]),
    .ctl_rsp_valid  (ctl_rsp_valid[5]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[191:160]),
    .ts_value       (ts_value[119:100]),
    .link_req_valid (link_req_valid[5]),
    .link_req_ready (link_req_ready[5]),
    .link_req_desc  (link_req_desc[767:640]),
    .link_req_tag   (link_req_tag[41:35]),
    .link_cpl_valid (link_cpl_valid[5]),
    .link_cpl_ready (link_cpl_ready[5]),
    .link_cpl_data  (link_cpl_data[191:160]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  qos_port u_port6 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[6]),
    .req_in_valid   (port_req_valid[6]),
    .req_in_ready   (port_req_ready[6]),
    .req_in_desc    (port_req_desc[895:768]),
    .cpl_out_valid  (port_cpl_valid[6]),
    .cpl_out_ready  (port_cpl_ready[6]),
    .cpl_out_data   (port_cpl_data[223:192]),
    .ctl_req_valid  (ctl_req_valid[6]),
    .ctl_req_write  (ctl_req_write[6]),
    .ctl_req_addr   (ctl_req_addr[69:60]),
    .ctl_req_wdata  (ctl_req_wdata[223:192]),
    .ctl_rsp_valid  (ctl_rsp_valid[6]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[223:192]),
    .ts_value       (ts_value[139:120]),
    .link_req_valid (link_req_valid[6]),
    .link_req_ready (link_req_ready[6]),
    .link_req_desc  (link_req_desc[895:768]),
    .link_req_tag   (link_req_tag[48:42]),
    .link_cpl_valid (link_cpl_valid[6]),
    .link_cpl_ready (link_cpl_ready[6]),
    .link_cpl_data  (link_cpl_data[223:192]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  qos_port u_port7 (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n[7]),
    .req_in_valid   (port_req_valid[7]),
    .req_in_ready   (port_req_ready[7]),
    .req_in_desc    (port_req_desc[1023:896]),
    .cpl_out_valid  (port_cpl_valid[7]),
    .cpl_out_ready  (port_cpl_ready[7]),
    .cpl_out_data   (port_cpl_data[255:224]),
    .ctl_req_valid  (ctl_req_valid[7]),
    .ctl_req_write  (ctl_req_write[7]),
    .ctl_req_addr   (ctl_req_addr[79:70]),
    .ctl_req_wdata  (ctl_req_wdata[255:224]),
    .ctl_rsp_valid  (ctl_rsp_valid[7]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[255:224]),
    .ts_value       (ts_value[159:140]),
    .link_req_valid (link_req_valid[7]),
    .link_req_ready (link_req_ready[7]),
    .link_req_desc  (link_req_desc[1023:896]),
    .link_req_tag   (link_req_tag[55:49]),
    .link_cpl_valid (link_cpl_valid[7]),
    .link_cpl_ready (link_cpl_ready[7]),
    .link_cpl_data  (link_cpl_data[255:224]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[47:32] = 16'd0;

endmodule
