// One scale-up port of the QoS regulator.
module qos_port #(
  parameter int TENANTS = 12
) (
  input  logic         link_clk,
  input  logic         link_rst_n,

  // WEST
  input  logic         req_in_valid,
  output logic         req_in_ready,
  input  logic [127:0] req_in_desc,
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [31:0]  cpl_out_data,
  input  logic         ctl_req_valid,
  input  logic         ctl_req_write,
  input  logic [11:2]  ctl_req_addr,
  input  logic [31:0]  ctl_req_wdata,
  output logic         ctl_rsp_valid,
  output logic [31:0]  ctl_rsp_rdata,
  input  logic [19:0]  ts_value,

  // EAST
  output logic         link_req_valid,
  input  logic         link_req_ready,
  output logic [127:0] link_req_desc,
  output logic [6:0]   link_req_tag,
  input  logic         link_cpl_valid,
  output logic         link_cpl_ready,
  input  logic [31:0]  link_cpl_data,

  // SCAN
  // Chains are stitched in the netlist, so the scan inputs have no RTL load.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // SETTINGS AND STATUS
  logic [15:0]              epoch;
  logic [TENANTS-1:0][11:0] quantum;
  logic [TENANTS-1:0][8:0]  rate;
  logic [TENANTS-1:0][15:0] burst;
  logic [TENANTS-1:0][15:0] win_min;
  logic [TENANTS-1:0][15:0] win_max;
  logic [TENANTS-1:0][11:0] ai_step;
  logic [TENANTS-1:0][3:0]  md_shift;
  logic [TENANTS-1:0][15:0] rtt_target;
  logic [TENANTS-1:0][15:0] window;
  logic [TENANTS-1:0][17:0] tokens;
  logic [TENANTS-1:0][13:0] deficit;
  logic [TENANTS-1:0][16:0] outstanding;
  logic [TENANTS-1:0][15:0] rtt_average;
  logic [TENANTS-1:0][5:0]  count;
  logic [TENANTS-1:0]       window_write_hit;
  logic [15:0]              window_write_value;
  logic [TENANTS-1:0]       window_update_hit;
  logic [15:0]              window_update_value;
  logic                     drain;
  logic                     hold;

  // INGRESS TO TENANT STATE
  logic [TENANTS-1:0]       accept;
  logic [8:0]               accept_len;
  logic                     discard;
  logic [TENANTS-1:0]       full;
  logic [TENANTS-1:0][6:0]  tail;
  logic [3:0]               bank_write_enable;
  logic [6:0]               bank_write_row;
  logic [127:0]             bank_write_data;

  // PICK
  logic [TENANTS-1:0]       ready;
  logic [TENANTS-1:0]       eligible;
  logic                     credit;
  logic                     pick_valid;
  logic [TENANTS-1:0]       winner;
  logic [4:0]               winner_index;
  logic                     restart;
  logic [6:0]               pick_row;

  // EGRESS
  logic [3:0]               bank_read_enable;
  logic [6:0]               bank_read_row;
  logic [3:0][127:0]        bank_read_data;
  logic [TENANTS-1:0]       settle_hit;
  logic [7:0]               settle_len_m1;
  logic [127:0]             free_tags;
  logic [7:0]               tags_outstanding;
  logic                     issued;

  // TAG TABLE
  logic                     table_write_enable;
  logic [6:0]               table_write_row;
  logic [63:0]              table_write_data;
  logic                     table_read_enable;
  logic [6:0]               table_read_row;
  logic [63:0]              table_read_data;

  // COMPLETION
  logic                     release_valid;
  logic [6:0]               release_tag;
  logic [TENANTS-1:0]       complete_hit;
  logic [8:0]               complete_len;
  logic [15:0]              complete_rtt;
  logic                     completed;
  logic                     dropped;

  // MEMORY TEST
  logic                     mbist_start;
  logic                     mbist_busy;
  logic                     mbist_done;
  logic                     mbist_fail;
  logic [3:0]               mbist_fail_index;
  logic                     bist_en;
  logic                     bist_rd_en;
  logic [6:0]               bist_rd_addr;
  logic                     bist_wr_en;
  logic [6:0]               bist_wr_addr;
  logic [63:0]              bist_wr_data;

  // UNITS
  ingress #(
    .TENANTS (TENANTS)
  ) u_ingress (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .req_in_valid (req_in_valid),
    .req_in_ready (req_in_ready),
    .req_in_desc  (req_in_desc),
    .hold         (hold),
    .full         (full),
    .tail         (tail),
    .accept       (accept),
    .accept_len   (accept_len),
    .discard      (discard),
    .write_enable (bank_write_enable),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data)
  );

  tenant_state #(
    .TENANTS (TENANTS)
  ) u_tenant_state (
    .clk                  (link_clk),
    .rst_n                (link_rst_n),
    .accept               (accept),
    .accept_len           (accept_len),
    .winner               (winner),
    .restart              (restart),
    .pick_row             (pick_row),
    .settle_hit           (settle_hit),
    .settle_len_m1        (settle_len_m1),
    .complete_hit         (complete_hit),
    .complete_len         (complete_len),
    .complete_rtt         (complete_rtt),
    .window_write_hit     (window_write_hit),
    .window_write_value   (window_write_value),
    .window_update_hit    (window_update_hit),
    .window_update_value  (window_update_value),
    .quantum              (quantum),
    .rate                 (rate),
    .burst                (burst),
    .ready                (ready),
    .eligible             (eligible),
    .full                 (full),
    .tail                 (tail),
    .count                (count),
    .tokens               (tokens),
    .deficit              (deficit),
    .outstanding          (outstanding),
    .window               (window),
    .rtt_average          (rtt_average)
  );

  issue_arbiter #(
    .TENANTS (TENANTS)
  ) u_issue_arbiter (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .ready        (ready),
    .eligible     (eligible),
    .enable       (credit && !drain && !hold),
    .pick_valid   (pick_valid),
    .winner       (winner),
    .winner_index (winner_index),
    .restart      (restart)
  );

  egress #(
    .TENANTS (TENANTS)
  ) u_egress (
    .clk                (link_clk),
    .rst_n              (link_rst_n),
    .scan_en            (scan_en),
    .pick_valid         (pick_valid),
    .winner_index       (winner_index),
    .pick_row           (pick_row),
    .credit             (credit),
    .read_enable        (bank_read_enable),
    .read_row           (bank_read_row),
    .read_data          (bank_read_data),
    .settle_hit         (settle_hit),
    .settle_len_m1      (settle_len_m1),
    .hold               (hold),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .free_tags          (free_tags),
    .ts_value           (ts_value),
    .table_write_enable (table_write_enable),
    .table_write_row    (table_write_row),
    .table_write_data   (table_write_data),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_desc      (link_req_desc),
    .link_req_tag       (link_req_tag),
    .issued             (issued)
  );

  completion #(
    .TENANTS (TENANTS)
  ) u_completion (
    .clk               (link_clk),
    .rst_n             (link_rst_n),
    .link_req_valid    (link_req_valid),
    .link_req_ready    (link_req_ready),
    .link_req_tag      (link_req_tag),
    .link_cpl_valid    (link_cpl_valid),
    .link_cpl_ready    (link_cpl_ready),
    .link_cpl_data     (link_cpl_data),
    .hold              (hold),
    .drain             (drain),
    .free_tags         (free_tags),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .table_read_enable (table_read_enable),
    .table_read_row    (table_read_row),
    .table_read_data   (table_read_data),
    .ts_value          (ts_value),
    .complete_hit      (complete_hit),
    .complete_len      (complete_len),
    .complete_rtt      (complete_rtt),
    .cpl_out_valid     (cpl_out_valid),
    .cpl_out_ready     (cpl_out_ready),
    .cpl_out_data      (cpl_out_data),
    .tags_outstanding  (tags_outstanding),
    .accepted          (completed),
    .dropped           (dropped)
  );

  aimd #(
    .TENANTS (TENANTS)
  ) u_aimd (
    .clk                 (link_clk),
    .rst_n               (link_rst_n),
    .epoch               (epoch),
    .window              (window),
    .rtt_average         (rtt_average),
    .ai_step             (ai_step),
    .md_shift            (md_shift),
    .win_min             (win_min),
    .win_max             (win_max),
    .rtt_target          (rtt_target),
    .window_write_hit    (window_write_hit),
    .update_hit          (window_update_hit),
    .update_window       (window_update_value)
  );

  control_regs #(
    .TENANTS (TENANTS)
  ) u_control_regs (
    .clk                 (link_clk),
    .rst_n               (link_rst_n),
    .scan_en             (scan_en),
    .ctl_req_valid       (ctl_req_valid),
    .ctl_req_write       (ctl_req_write),
    .ctl_req_addr        (ctl_req_addr),
    .ctl_req_wdata       (ctl_req_wdata),
    .ctl_rsp_valid       (ctl_rsp_valid),
    .ctl_rsp_rdata       (ctl_rsp_rdata),
    .epoch               (epoch),
    .quantum             (quantum),
    .rate                (rate),
    .burst               (burst),
    .win_min             (win_min),
    .win_max             (win_max),
    .ai_step             (ai_step),
    .md_shift            (md_shift),
    .rtt_target          (rtt_target),
    .window_write_hit    (window_write_hit),
    .window_write_value  (window_write_value),
    .window              (window),
    .tokens              (tokens),
    .deficit             (deficit),
    .outstanding         (outstanding),
    .rtt_average         (rtt_average),
    .count               (count),
    .issued              (issued),
    .completed           (completed),
    .dropped             (dropped),
    .discarded           (discard),
    .tags_outstanding    (tags_outstanding),
    .drain               (drain),
    .hold                (hold),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_fail_index    (mbist_fail_index)
  );

  // BANK READ DATA
  logic [63:0] bank0_lo_data;
  logic [63:0] bank0_hi_data;
  logic [63:0] bank1_lo_data;
  logic [63:0] bank1_hi_data;
  logic [63:0] bank2_lo_data;
  logic [63:0] bank2_hi_data;
  logic [63:0] bank3_lo_data;
  logic [63:0] bank3_hi_data;

  assign bank_read_data[0] = {bank0_hi_data, bank0_lo_data};
  assign bank_read_data[1] = {bank1_hi_data, bank1_lo_data};
  assign bank_read_data[2] = {bank2_hi_data, bank2_lo_data};
  assign bank_read_data[3] = {bank3_hi_data, bank3_lo_data};

  // MEMORY TEST
  mbist #(
    .MACROS (9)
  ) u_mbist (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_index   (mbist_fail_index),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_data ({table_read_data, bank3_hi_data, bank3_lo_data, bank2_hi_data, bank2_lo_data, bank1_hi_data, bank1_lo_data, bank0_hi_data, bank0_lo_data})
  );

  // MACROS
  sram_128x64 u_bank0_lo (.clk(link_clk), .rd_en(bank_read_enable[0]), .rd_addr(bank_read_row), .rd_data(bank0_lo_data), .wr_en(bank_write_enable[0]), .wr_addr(bank_write_row), .wr_data(bank_write_data[63:0]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank0_hi (.clk(link_clk), .rd_en(bank_read_enable[0]), .rd_addr(bank_read_row), .rd_data(bank0_hi_data), .wr_en(bank_write_enable[0]), .wr_addr(bank_write_row), .wr_data(bank_write_data[127:64]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank1_lo (.clk(link_clk), .rd_en(bank_read_enable[1]), .rd_addr(bank_read_row), .rd_data(bank1_lo_data), .wr_en(bank_write_enable[1]), .wr_addr(bank_write_row), .wr_data(bank_write_data[63:0]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank1_hi (.clk(link_clk), .rd_en(bank_read_enable[1]), .rd_addr(bank_read_row), .rd_data(bank1_hi_data), .wr_en(bank_write_enable[1]), .wr_addr(bank_write_row), .wr_data(bank_write_data[127:64]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank2_lo (.clk(link_clk), .rd_en(bank_read_enable[2]), .rd_addr(bank_read_row), .rd_data(bank2_lo_data), .wr_en(bank_write_enable[2]), .wr_addr(bank_write_row), .wr_data(bank_write_data[63:0]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank2_hi (.clk(link_clk), .rd_en(bank_read_enable[2]), .rd_addr(bank_read_row), .rd_data(bank2_hi_data), .wr_en(bank_write_enable[2]), .wr_addr(bank_write_row), .wr_data(bank_write_data[127:64]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank3_lo (.clk(link_clk), .rd_en(bank_read_enable[3]), .rd_addr(bank_read_row), .rd_data(bank3_lo_data), .wr_en(bank_write_enable[3]), .wr_addr(bank_write_row), .wr_data(bank_write_data[63:0]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_bank3_hi (.clk(link_clk), .rd_en(bank_read_enable[3]), .rd_addr(bank_read_row), .rd_data(bank3_hi_data), .wr_en(bank_write_enable[3]), .wr_addr(bank_write_row), .wr_data(bank_write_data[127:64]), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));
  sram_128x64 u_tag_table (.clk(link_clk), .rd_en(table_read_enable), .rd_addr(table_read_row), .rd_data(table_read_data), .wr_en(table_write_enable), .wr_addr(table_write_row), .wr_data(table_write_data), .bist_en(bist_en), .bist_rd_en(bist_rd_en), .bist_rd_addr(bist_rd_addr), .bist_wr_en(bist_wr_en), .bist_wr_addr(bist_wr_addr), .bist_wr_data(bist_wr_data));

endmodule
