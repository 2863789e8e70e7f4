// AXI4-Lite slave on axi_clk that hands one register access at a time to the core domain.
// An accepted access is held on the req_* registers with a fresh tag, and it is answered once the
// core returns that tag. Tags run 1, 2, 3, 1 and so on, 0 marks an AXI reset, and the core returns 0
// after its own reset, so a returned tag never matches an access made before either reset.
// While the core domain is in reset nothing is accepted, and a waiting access is answered with SLVERR.
module gup_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_reset,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [1:0]  req_tag,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic [1:0]  resp_tag,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;

  // Ready and response flags, held low at the ports from the moment the AXI reset asserts
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q & rst_n;
  assign s_axi_wready = wready_q & rst_n;
  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_bvalid = bvalid_q & rst_n;
  assign s_axi_rvalid = rvalid_q & rst_n;

  // The synchronizer output asserts asynchronously, so we register it before any decision uses it
  logic core_held;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      core_held <= 1'b1;
    end else begin
      core_held <= core_reset;
    end
  end

  // Tag sequence
  logic [1:0] next_tag;

  assign next_tag = (req_tag == 2'd3) ? 2'd1 : req_tag + 2'd1;

  // Transaction control
  logic prefer_write;
  logic write_taken;
  logic read_taken;
  logic response_taken;

  assign write_taken = s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready;
  assign read_taken = s_axi_arvalid & s_axi_arready;
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prefer_write <= 1'b1;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      rvalid_q <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      req_tag <= 2'd0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_held) begin
            if (s_axi_awvalid && s_axi_wvalid && (prefer_write || !s_axi_arvalid)) begin
              awready_q <= 1'b1;
              wready_q <= 1'b1;
              state <= TAKE_WRITE;
            end else if (s_axi_arvalid) begin
              arready_q <= 1'b1;
              state <= TAKE_READ;
            end
          end
        end

        TAKE_WRITE: begin
          if (write_taken) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            prefer_write <= 1'b0;
            req_write <= 1'b1;
            req_addr <= s_axi_awaddr;
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
            if (core_held) begin
              bvalid_q <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
              state <= RESPOND;
            end else begin
              req_tag <= next_tag;
              state <= WAIT_CORE;
            end
          end
        end

        TAKE_READ: begin
          if (read_taken) begin
            arready_q <= 1'b0;
            prefer_write <= 1'b1;
            req_write <= 1'b0;
            req_addr <= s_axi_araddr;
            if (core_held) begin
              rvalid_q <= 1'b1;
              s_axi_rresp <= RESP_SLVERR;
              s_axi_rdata <= '0;
              state <= RESPOND;
            end else begin
              req_tag <= next_tag;
              state <= WAIT_CORE;
            end
          end
        end

        WAIT_CORE: begin
          if (core_held || resp_tag == req_tag) begin
            bvalid_q <= req_write;
            s_axi_bresp <= core_held ? RESP_SLVERR : RESP_OKAY;
            rvalid_q <= ~req_write;
            s_axi_rresp <= core_held ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= core_held ? 32'd0 : resp_rdata;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
