// AXI4-Lite slave and the axi_clk side of the register bridge.
module colcal_axi #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        br_req,
  output logic        br_write,
  output logic [15:2] br_addr,
  output logic [31:0] br_wdata,
  output logic [3:0]  br_wstrb,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic [1:0]  br_resp,

  input  logic        core_in_reset,
  input  logic        irq_pending,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE    = 32'h434C_0001;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,        // taking AW and W
    READ_ADDR,   // arready high
    DECODE,      // local answer or bridge request
    WAIT_ACK,    // br_req high
    RESPOND      // bvalid or rvalid high
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        have_addr;
  logic        have_data;
  logic        have_addr_next;
  logic        have_data_next;
  logic        is_write;
  logic [15:2] addr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic [1:0]  resp;
  logic [31:0] rdata;

  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        resp_taken;

  // HANDSHAKES
  assign aw_taken   = s_axi_awvalid && s_axi_awready;
  assign w_taken    = s_axi_wvalid && s_axi_wready;
  assign ar_taken   = s_axi_arvalid && s_axi_arready;
  assign resp_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  assign have_addr_next = have_addr || aw_taken;
  assign have_data_next = have_data || w_taken;

  // ADDRESS DECODE
  logic id_hit;
  logic top_hit;
  logic lane_hit;
  logic window_hit;
  logic memory_hit;
  logic core_hit;

  assign id_hit     = (addr == 14'd0);
  assign top_hit    = (addr[15:8] == 8'h00);
  assign lane_hit   = (addr[15:8] == 8'h01);
  assign window_hit = (addr[15:8] == 8'h02) && (32'(addr[7:4]) < NUM_WINDOWS);
  assign memory_hit = (addr[15:12] >= 4'h1) && (addr[15:12] <= 4'h4);
  assign core_hit   = (top_hit && !id_hit) || lane_hit || window_hit || memory_hit;

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (have_addr_next && have_data_next) begin
          state_next = DECODE;
        end else if (!have_addr && !have_data && !s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid) begin
          state_next = READ_ADDR;
        end
      end
      READ_ADDR: begin
        if (s_axi_arvalid) begin
          state_next = DECODE;
        end
      end
      // A request waits for br_ack to fall, which keeps the four-phase order
      // after a slave reset.
      DECODE: begin
        if (id_hit || !core_hit) begin
          state_next = RESPOND;
        end else if (!br_ack) begin
          state_next = WAIT_ACK;
        end
      end
      // The core never answers while it is in reset, so the request is
      // withdrawn there and answered SLVERR.
      WAIT_ACK: begin
        if (br_ack || core_in_reset) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (resp_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      have_addr     <= 1'b0;
      have_data     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      br_req        <= 1'b0;
    end else begin
      state         <= state_next;
      have_addr     <= have_addr_next && (state_next == IDLE);
      have_data     <= have_data_next && (state_next == IDLE);
      s_axi_awready <= (state_next == IDLE) && !have_addr_next;
      s_axi_wready  <= (state_next == IDLE) && !have_data_next;
      s_axi_arready <= (state_next == READ_ADDR);
      s_axi_bvalid  <= (state_next == RESPOND) && is_write;
      s_axi_rvalid  <= (state_next == RESPOND) && !is_write;
      br_req        <= (state_next == WAIT_ACK);
    end
  end

  // REQUEST PAYLOAD
  always_ff @(posedge clk) begin
    if (aw_taken) begin
      addr <= s_axi_awaddr[15:2];
    end else if (ar_taken) begin
      addr <= s_axi_araddr[15:2];
    end

    if (w_taken) begin
      wdata <= s_axi_wdata;
      wstrb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_write <= 1'b0;
    end else if (state != DECODE && state_next == DECODE) begin
      is_write <= (state == IDLE);
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp <= RESP_OKAY;
    end else if (state == DECODE && id_hit) begin
      resp <= RESP_OKAY;
    end else if (state == DECODE && !core_hit) begin
      resp <= RESP_DECERR;
    end else if (state == WAIT_ACK && br_ack) begin
      resp <= br_resp;
    end else if (state == WAIT_ACK && core_in_reset) begin
      resp <= RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && id_hit) begin
      rdata <= ID_VALUE;
    end else if (state == DECODE && !core_hit) begin
      rdata <= '0;
    end else if (state == WAIT_ACK && br_ack) begin
      rdata <= br_rdata;
    end else if (state == WAIT_ACK && core_in_reset) begin
      rdata <= '0;
    end
  end

  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;
  assign s_axi_rdata = rdata;

  assign br_write = is_write;
  assign br_addr  = addr;
  assign br_wdata = wdata;
  assign br_wstrb = wstrb;

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
