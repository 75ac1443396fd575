// Four-state check that no control output of the RTL top is unknown after reset.
`timescale 1ns/1ps
module xprop_tb;

  localparam int LINK_RESET_CYCLES = 64;
  localparam int FABRIC_RESET_CYCLES = 32;
  localparam int DRAIN_CYCLES = 1024;
  localparam int WATCHED_CYCLES = DRAIN_CYCLES + 200;
  localparam int STALL_CYCLES = 100;

  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic link_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 link_clk = ~link_clk;
  always #1.0 hclk = ~hclk;

  logic [7:0]    net_req_valid = '0;
  logic [7:0]    net_req_ready;
  logic [1023:0] net_req_desc = '0;
  logic [7:0]    net_cpl_valid;
  logic [7:0]    net_cpl_ready = '0;
  logic [255:0]  net_cpl_data;
  logic [7:0]    link_req_valid;
  logic [7:0]    link_req_ready = '0;
  logic [1023:0] link_req_desc;
  logic [55:0]   link_req_tag;
  logic [7:0]    link_cpl_valid = '0;
  logic [7:0]    link_cpl_ready;
  logic [255:0]  link_cpl_data = '0;
  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [47:0]   scan_out;

  qos_regulator dut (
    .link_clk       (link_clk),
    .hclk           (hclk),
    .link_rst_n     (link_rst_n),
    .hresetn        (hresetn),
    .net_req_valid  (net_req_valid),
    .net_req_ready  (net_req_ready),
    .net_req_desc   (net_req_desc),
    .net_cpl_valid  (net_cpl_valid),
    .net_cpl_ready  (net_cpl_ready),
    .net_cpl_data   (net_cpl_data),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_desc  (link_req_desc),
    .link_req_tag   (link_req_tag),
    .link_cpl_valid (link_cpl_valid),
    .link_cpl_ready (link_cpl_ready),
    .link_cpl_data  (link_cpl_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // WATCHED OUTPUTS
  logic watching = 1'b0;
  int   unknown_link = 0;
  int   unknown_fabric = 0;

  always @(negedge link_clk) begin
    if (watching && $isunknown({net_req_ready, net_cpl_valid, link_req_valid, link_cpl_ready, scan_out})) begin
      unknown_link++;
      if (unknown_link <= 5) begin
        $display("%t link_clk outputs unknown: net_req_ready %b net_cpl_valid %b link_req_valid %b link_cpl_ready %b scan_out %b",
                 $time, net_req_ready, net_cpl_valid, link_req_valid, link_cpl_ready, scan_out);
      end
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_fabric++;
      if (unknown_fabric <= 5) begin
        $display("%t hclk outputs unknown: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // TRAFFIC SEEN
  int issued = 0;
  int watched = 0;
  logic [31:0] status_read;
  logic failed;
  always @(negedge link_clk) begin
    if (watching) begin
      issued += $countones(link_req_valid & link_req_ready);
      watched++;
    end
  end

  // TIME LIMIT
  initial begin
    #20us;
    $fatal(1, "xprop: the sequence did not end");
  end

  // SEQUENCE
  // Both resets are held for their minimum lengths. The outputs are watched
  // from the release through the drain, then while one descriptor goes to
  // each link port and an AHB read takes place. The network and the link
  // layers hold their readies low until well after the release, so that an
  // output register cannot be cleared by a ready instead of its reset.
  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge link_clk);
    link_rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    watching = 1'b1;

    repeat (STALL_CYCLES) @(negedge link_clk);
    net_cpl_ready = '1;
    link_req_ready = '1;

    repeat (DRAIN_CYCLES + 16 - STALL_CYCLES) @(posedge link_clk);
    @(negedge link_clk);
    for (int port = 0; port < 8; port++) begin
      net_req_desc[128*port +: 128] = {80'h0, 16'(port), 15'h0, 1'b0, 8'd63, 5'd0, 3'(port)};
    end
    net_req_valid = '1;
    while (net_req_valid != 0) begin
      logic [7:0] taken;
      taken = net_req_valid & net_req_ready;
      @(negedge link_clk);
      net_req_valid = net_req_valid & ~taken;
    end

    // The read of partition 0's STATUS must return known bits.
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0004;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    status_read = ahb_hrdata;

    // Every failed condition is reported, so that one does not hide another.
    repeat (WATCHED_CYCLES - DRAIN_CYCLES - 16) @(posedge link_clk);
    failed = 1'b0;
    if (unknown_link != 0 || unknown_fabric != 0) begin
      $error("control outputs unknown after reset: %0d link_clk cycles, %0d hclk cycles",
             unknown_link, unknown_fabric);
      failed = 1'b1;
    end
    if ($isunknown(status_read)) begin
      $error("STATUS of partition 0 reads %h after reset", status_read);
      failed = 1'b1;
    end
    if (issued != 8) begin
      $error("%0d descriptors issued, 8 expected", issued);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("xprop: no control output unknown in %0d link_clk cycles after reset, %0d descriptors issued, STATUS %h",
               watched, issued, status_read);
    end
    $finish;
  end

endmodule
