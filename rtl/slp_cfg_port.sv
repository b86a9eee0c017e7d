// Register port on cfg_clk and its handshake crossing into the core clock.
module slp_cfg_port (
  // REGISTER PORT
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // REQUEST
  // A new request is taken only once the acknowledge of the last one has
  // fallen, which also covers a core that still acknowledges a request cut
  // by a cfg_clk reset.
  logic request;
  logic ack_sync;
  logic take;

  assign take = !request && cfg_req && !ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request <= 1'b0;
    else if (request)
      request <= cfg_req;
    else
      request <= take;
  end

  // Address and data stay in these flops for the whole handshake, so the core
  // reads them directly once it sees the synchronized request. They have no
  // reset: the core can still see a request for two cycles after a cfg_clk
  // reset has cut it, and must then read the request's own address and data.
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      core_we <= cfg_we;
      core_addr <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

  slp_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (core_req)
  );

  // ACKNOWLEDGE
  slp_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request && ack_sync;
      if (request && ack_sync && !cfg_ack)
        cfg_rdata <= core_rdata;
    end
  end

endmodule
