// Crossbar that steers network descriptors to the link ports.
module steer_xbar (
  input  logic          clk,
  input  logic [7:0]    edge_rst_n,          // one per partition height
  input  logic          spine_rst_n,         // mid-spine copy
  input  logic          test_enable,

  input  logic [7:0]    net_req_valid,
  output logic [7:0]    net_req_ready,
  input  logic [1023:0] net_req_desc,

  output logic [7:0]    port_req_valid,
  input  logic [7:0]    port_req_ready,
  output logic [1023:0] port_req_desc
);

  // INPUT STAGES
  // One skid beside each network pin and one at mid-spine, so every spine wire
  // runs between registers and each ready comes from the stage ahead.
  logic [7:0]   upward_valid;
  logic [7:0]   upward_ready;
  logic [127:0] upward_desc [8];
  logic [7:0]   head_valid;
  logic [7:0]   head_ready;
  logic [127:0] head_desc [8];

  for (genvar n = 0; n < 8; n++) begin : g_input
    skid_buffer #(.WIDTH(128)) u_pin_stage (
      .clk         (clk),
      .rst_n       (edge_rst_n[n]),
      .test_enable (test_enable),
      .in_valid    (net_req_valid[n]),
      .in_ready    (net_req_ready[n]),
      .in_data     (net_req_desc[128*n +: 128]),
      .out_valid   (upward_valid[n]),
      .out_ready   (upward_ready[n]),
      .out_data    (upward_desc[n])
    );

    skid_buffer #(.WIDTH(128)) u_spine_stage (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .test_enable (test_enable),
      .in_valid    (upward_valid[n]),
      .in_ready    (upward_ready[n]),
      .in_data     (upward_desc[n]),
      .out_valid   (head_valid[n]),
      .out_ready   (head_ready[n]),
      .out_data    (head_desc[n])
    );
  end

  // OUTPUT ARBITERS
  logic [7:0]   request [8];                 // per output, one bit per input
  logic [7:0]   grant [8];
  logic [7:0]   steered_valid;
  logic [7:0]   steered_ready;
  logic [127:0] steered_desc [8];

  for (genvar m = 0; m < 8; m++) begin : g_output
    for (genvar n = 0; n < 8; n++) begin : g_request
      assign request[m][n] = head_valid[n] && head_desc[n][2:0] == 3'(m);
    end

    round_robin_arbiter #(.REQUESTS(8)) u_arbiter (
      .clk     (clk),
      .rst_n   (spine_rst_n),
      .request (request[m]),
      .enable  (steered_ready[m]),
      .grant   (grant[m])
    );

    // Mux with the input number written into the port field
    always_comb begin
      steered_desc[m] = '0;
      for (int n = 0; n < 8; n++) begin
        if (grant[m][n]) begin
          steered_desc[m] = steered_desc[m] | {head_desc[n][127:3], 3'(n)};
        end
      end
    end

    assign steered_valid[m] = |grant[m];

    // The mid-spine stage drives the partition's west pins, up to about 480 um
    // away, because the partition's port register and skid follow the wire.
    skid_buffer #(.WIDTH(128)) u_output_stage (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .test_enable (test_enable),
      .in_valid    (steered_valid[m]),
      .in_ready    (steered_ready[m]),
      .in_data     (steered_desc[m]),
      .out_valid   (port_req_valid[m]),
      .out_ready   (port_req_ready[m]),
      .out_data    (port_req_desc[128*m +: 128])
    );
  end

  // HEAD RELEASE
  always_comb begin
    head_ready = '0;
    for (int m = 0; m < 8; m++) begin
      head_ready = head_ready | grant[m];
    end
  end

endmodule
