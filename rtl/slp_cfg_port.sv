// Register port on cfg_clk and its handshake crossing into the core clock.
module slp_cfg_port (
  // REGISTER PORT
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_open,       // raw cfg_rst_n high and the synchronizer released
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE SIDE
  input  logic        clk,
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // REQUEST
  // A new request is taken only once the acknowledge of the last one has
  // fallen, which also covers a core that still acknowledges a request cut by
  // a cfg_clk reset. cfg_open closes the take from the raw reset's assertion,
  // two edges before the synchronized reset reaches this register, so that a
  // request raised in a reset is never taken. The raw reset reaches only this
  // register: a take that its assertion cuts at the edge is a request cut by
  // the reset, and the register resolves within the cfg_clk period before any
  // logic of this half reads it again.
  logic request;
  logic ack_sync;
  logic idle_req;
  logic take;

  assign idle_req = !request && cfg_req && !ack_sync;
  assign take = idle_req && cfg_open;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request <= 1'b0;
    else if (request)
      request <= cfg_req;
    else
      request <= take;
  end

  // Address and data stay in these flops for the whole handshake, so the core
  // reads them directly once it sees the synchronized request. Their enable
  // does not take cfg_open, so that they load the request's own fields at the
  // edge where the request is taken, whatever the raw reset does there. They
  // have no reset: the core can still see a request for two cycles after a
  // cfg_clk reset has cut it, and must then read the request's own fields.
  always_ff @(posedge cfg_clk) begin
    if (idle_req) begin
      core_we <= cfg_we;
      core_addr <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

  // The two synchronizers follow their inputs through either reset. The
  // request stays visible to the core through a core reset, so that the core
  // keeps or repeats the handshake (slp_config), and the acknowledge stays
  // visible to this half through its own reset, so that a request is never
  // taken while the acknowledge of a cut one is still high.
  slp_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (core_req)
  );

  // ACKNOWLEDGE
  slp_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // One acknowledge for each request: once raised, cfg_ack stays high until
  // the request falls, and the read data are taken at its rise.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request && (cfg_ack || ack_sync);
      if (request && ack_sync && !cfg_ack)
        cfg_rdata <= core_rdata;
    end
  end

endmodule
