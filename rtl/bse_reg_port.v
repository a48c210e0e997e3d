module bse_reg_port (
  input         reg_clk,
  input         reg_reset,
  input         clk,
  input         reset,
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        access_valid,
  output        access_write,
  output [11:0] access_addr,
  output [31:0] access_wdata,
  input  [31:0] access_rdata
);

  // reg_clk side

  wire ack_seen;
  wire main_reset_seen;

  reg        request_q;
  reg        request_write_q;
  reg [11:0] request_addr_q;
  reg [31:0] request_wdata_q;
  reg  [1:0] confirm_count_q;
  reg        ack_q;
  reg [31:0] rdata_q;

  // clk side

  wire request_seen;

  reg        access_valid_q;
  reg        access_write_q;
  reg [11:0] access_addr_q;
  reg [31:0] access_wdata_q;
  reg        response_valid_q;
  reg [31:0] response_q;
  reg        ack_level_q;

  // synchronizers

  bse_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  bse_sync u_main_reset_sync (
    .clk (reg_clk),
    .d   (reset),
    .q   (main_reset_seen)
  );

  bse_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // request, taken only from a fully idle handshake

  wire take = reg_req & ~request_q & ~ack_seen & ~main_reset_seen;
  wire ack_given = ack_q & ~main_reset_seen;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (ack_given) begin
      request_q <= 1'b0;
    end
  end

  // The request fields have no reset. The clk side may capture them for up to
  // three clk edges after the request level falls, so a register reset must
  // not change them; they change only at a take, from an idle handshake.

  always @(posedge reg_clk) begin
    if (take) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // acknowledge
  // The response is captured on the first sample of the acknowledge level and
  // given only after three more samples still show the level high. A main
  // reset clears the level, so a capture made as the level fell is discarded
  // and the request is served again.

  wire ack_waiting = request_q & ~ack_q & ack_seen & ~main_reset_seen;
  wire response_capture = ack_waiting & (confirm_count_q == 2'd0);
  wire response_confirmed = ack_waiting & (confirm_count_q == 2'd3);

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      confirm_count_q <= 2'd0;
    end else if (~ack_waiting) begin
      confirm_count_q <= 2'd0;
    end else if (confirm_count_q != 2'd3) begin
      confirm_count_q <= confirm_count_q + 2'd1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      rdata_q <= 32'd0;
    end else if (response_capture) begin
      rdata_q <= response_q;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= response_confirmed;
    end
  end

  assign reg_ack = ack_q & ~reg_reset & ~main_reset_seen;
  assign reg_rdata = rdata_q;

  // clk side access

  wire access_issue = request_seen & ~access_valid_q & ~response_valid_q & ~ack_level_q;

  always @(posedge clk) begin
    if (reset) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_issue;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      access_write_q <= 1'b0;
      access_addr_q <= 12'd0;
      access_wdata_q <= 32'd0;
    end else if (access_issue) begin
      access_write_q <= request_write_q;
      access_addr_q <= request_addr_q;
      access_wdata_q <= request_wdata_q;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

  // response, held one cycle before the level rises

  // The response has no reset, for the same reason: the reg_clk side may
  // capture it until its copy of the acknowledge level or of the main reset
  // shows the change, so a main reset must not change it.

  always @(posedge clk) begin
    if (access_valid_q) begin
      response_q <= access_write_q ? 32'd0 : access_rdata;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= access_valid_q;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ack_level_q <= 1'b0;
    end else if (response_valid_q) begin
      ack_level_q <= 1'b1;
    end else if (~request_seen) begin
      ack_level_q <= 1'b0;
    end
  end

endmodule
