// AHB-Lite slave for the block's register window.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,           // hresetn as it enters the block

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,          // bit 0 only tells BUSY from IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:2] bridge_address,
  input  logic        bridge_idle,
  input  logic        bridge_response_valid,
  input  logic        bridge_response_error,
  input  logic [31:0] bridge_response_data,
  input  logic        link_reset
);

  // The version field (TOP_ID bits 15:0) comes from tie cells, so that a
  // metal-only change can move it.
  localparam logic [15:0] VERSION = 16'h0105;
  localparam logic [15:0] PRODUCT = 16'h5153;

  logic [15:0] version;

  for (genvar i = 0; i < 16; i++) begin : g_version
    tie_bit #(.VALUE(VERSION[i])) u_bit (.q(version[i]));
  end

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PENDING,
    LINK,
    ERROR
  } state_t;

  // ADDRESS PHASE
  logic        accept;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;

  logic hreadyout_int;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_int;

  // REFUSAL DURING RESET
  // The slave leaves reset a few cycles after the pin, through its
  // synchronizer. A transfer that starts in that window gets a two-cycle
  // ERROR instead of being dropped with OKAY. These flops need no reset,
  // because they are loaded from the inputs in every cycle.
  logic hreadyout_q;
  logic hresp_q;
  logic refuse_first;
  logic refuse_second;

  always_ff @(posedge clk) begin
    refuse_first  <= !rst_n && ahb_hsel && ahb_hready && ahb_htrans[1] && !refuse_first;
    refuse_second <= refuse_first;
  end

  assign hreadyout_int = hreadyout_q && !refuse_first;

  // RESET AT THE PORT
  // AHB-Lite wants HREADYOUT high and an OKAY response in every cycle in
  // which HRESETn is low. The pin's assertion reaches the two outputs straight
  // and at once; its release goes through the synchronizer, like every other
  // flop's reset, so the outputs follow the slave's logic again once it has
  // left reset. The pin feeds no flop here.
  assign ahb_hreadyout = hreadyout_int || !pin_rst_n;
  assign ahb_hresp     = (hresp_q || refuse_first || refuse_second) && pin_rst_n;

  always_ff @(posedge clk) begin
    if (accept) begin
      address <= ahb_haddr;
      write   <= ahb_hwrite;
      size    <= ahb_hsize;
    end
  end

  // DECODE
  logic        illegal;
  logic        top_block;
  logic        top_link_side;
  logic        local_target;
  logic [31:0] local_data;

  assign illegal       = size != 3'd2 || address[1:0] != 2'd0 || address[15:12] > 4'd8;
  assign top_block     = address[15:12] == 4'd8;
  assign top_link_side = address[11:2] == 10'h002 || address[11:2] == 10'h003;
  assign local_target  = top_block && !top_link_side;

  always_comb begin
    case (address[11:2])
      10'h000: local_data = {PRODUCT, version};
      10'h001: local_data = {31'd0, link_reset};
      default: local_data = 32'd0;
    endcase
  end

  // TRANSFER CONTROL
  state_t state;
  logic   start_ready;

  assign start_ready    = bridge_idle && !link_reset;
  assign bridge_start   = (state == DECODE && !illegal && !local_target || state == PENDING) && start_ready;
  assign bridge_write   = write;
  assign bridge_address = address[15:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp_q <= 1'b0;
          if (accept) begin
            state         <= DECODE;
            hreadyout_q <= 1'b0;
          end
        end
        DECODE: begin
          if (illegal || !local_target && link_reset) begin
            state     <= ERROR;
            hresp_q <= 1'b1;
          end else if (local_target) begin
            state         <= IDLE;
            hreadyout_q <= 1'b1;
          end else if (start_ready) begin
            state <= LINK;
          end else begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (link_reset) begin
            state     <= ERROR;
            hresp_q <= 1'b1;
          end else if (start_ready) begin
            state <= LINK;
          end
        end
        LINK: begin
          if (bridge_response_valid && bridge_response_error) begin
            state     <= ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_response_valid) begin
            state         <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        default: begin
          state         <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == DECODE && local_target) begin
      ahb_hrdata <= write ? 32'd0 : local_data;
    end else if (state == LINK && bridge_response_valid) begin
      ahb_hrdata <= bridge_response_data;
    end
  end

endmodule
