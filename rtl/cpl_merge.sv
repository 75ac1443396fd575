// Merge of the partitions' completions onto their network ports.
module cpl_merge #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic [7:0]   edge_rst_n,          // one per partition height
  input  logic         spine_rst_n,         // mid-spine copy
  input  logic         test_enable,

  input  logic [7:0]   port_cpl_valid,
  output logic [7:0]   port_cpl_ready,
  input  logic [215:0] port_cpl_data,       // bits 26:0 of each completion

  output logic [7:0]   net_cpl_valid,
  input  logic [7:0]   net_cpl_ready,
  output logic [255:0] net_cpl_data
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int CREDIT  = $clog2(DEPTH + 1);

  // CREDITS
  // A partition's completion goes into the queue of its network port only
  // while that queue has a credit. Valid and data come from the partition's
  // output register, so ready depends on them and on the credit registers
  // alone. Credits return from mid-spine through a register, so a queue needs
  // three places for one pair to run at one per cycle, and the fourth absorbs
  // collisions.
  logic [26:0]       cpl_data [8];
  logic [7:0]        send;
  logic [CREDIT-1:0] credit [8][8];
  logic [7:0]        returned [8];           // per partition, one bit per network port

  for (genvar p = 0; p < 8; p++) begin : g_send
    assign cpl_data[p]       = port_cpl_data[27*p +: 27];
    assign port_cpl_ready[p] = credit[p][cpl_data[p][2:0]] != '0;
    assign send[p]           = port_cpl_valid[p] && port_cpl_ready[p];

    for (genvar n = 0; n < 8; n++) begin : g_credit
      always_ff @(posedge clk) begin
        if (!edge_rst_n[p]) begin
          credit[p][n] <= CREDIT'(DEPTH);
        end else begin
          credit[p][n] <= credit[p][n] + CREDIT'(returned[p][n]) - CREDIT'(send[p] && cpl_data[p][2:0] == 3'(n));
        end
      end
    end
  end

  // QUEUES PER PARTITION AND NETWORK PORT
  logic [7:0]         queue_valid [8];       // per partition, one bit per network port
  logic [DEPTH-1:0]   queue_head [8][8];     // one-hot read pointer
  logic [23:0]        queue_entry [8][8][DEPTH];
  logic [7:0]         pop [8];

  for (genvar p = 0; p < 8; p++) begin : g_partition
    for (genvar n = 0; n < 8; n++) begin : g_queue
      logic               push;
      logic [POINTER-1:0] write_pointer;
      logic [POINTER-1:0] read_pointer;
      logic [CREDIT-1:0]  count;

      assign push = send[p] && cpl_data[p][2:0] == 3'(n);

      always_ff @(posedge clk) begin
        if (!spine_rst_n) begin
          write_pointer  <= '0;
          read_pointer   <= '0;
          count          <= '0;
          returned[p][n] <= 1'b0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
          end
          if (pop[p][n]) begin
            read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
          end
          count          <= count + CREDIT'(push) - CREDIT'(pop[p][n]);
          returned[p][n] <= pop[p][n];
        end
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [23:0] entry;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (push && write_pointer == POINTER'(e)),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= cpl_data[p][26:3];
        end

        assign queue_entry[p][n][e] = entry;
        assign queue_head[p][n][e]  = read_pointer == POINTER'(e);
      end

      assign queue_valid[p][n] = count != '0;
    end
  end

  // NETWORK PORT ARBITERS
  logic [7:0]  request [8];                  // per network port, one bit per partition
  logic [7:0]  grant [8];
  logic [7:0]  merged_valid;
  logic [7:0]  merged_ready;
  logic [26:0] merged_data [8];
  logic [7:0]  downward_valid;
  logic [7:0]  downward_ready;
  logic [26:0] downward_data [8];
  logic [26:0] pin_data [8];

  for (genvar n = 0; n < 8; n++) begin : g_output
    for (genvar p = 0; p < 8; p++) begin : g_request
      assign request[n][p] = queue_valid[p][n];
      assign pop[p][n]     = grant[n][p];
    end

    round_robin_arbiter #(.REQUESTS(8)) u_arbiter (
      .clk     (clk),
      .rst_n   (spine_rst_n),
      .request (request[n]),
      .enable  (merged_ready[n]),
      .grant   (grant[n])
    );

    // Mux over every queue entry, with the partition number written into
    // the port field
    always_comb begin
      merged_data[n] = '0;
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (grant[n][p] && queue_head[p][n][e]) begin
            merged_data[n] = merged_data[n] | {queue_entry[p][n][e], 3'(p)};
          end
        end
      end
    end

    assign merged_valid[n] = |grant[n];

    skid_buffer #(.WIDTH(27)) u_output_stage (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .test_enable (test_enable),
      .in_valid    (merged_valid[n]),
      .in_ready    (merged_ready[n]),
      .in_data     (merged_data[n]),
      .out_valid   (downward_valid[n]),
      .out_ready   (downward_ready[n]),
      .out_data    (downward_data[n])
    );

    skid_buffer #(.WIDTH(27)) u_pin_stage (
      .clk         (clk),
      .rst_n       (edge_rst_n[n]),
      .test_enable (test_enable),
      .in_valid    (downward_valid[n]),
      .in_ready    (downward_ready[n]),
      .in_data     (downward_data[n]),
      .out_valid   (net_cpl_valid[n]),
      .out_ready   (net_cpl_ready[n]),
      .out_data    (pin_data[n])
    );

    assign net_cpl_data[32*n +: 32] = {5'd0, pin_data[n]};
  end

endmodule
