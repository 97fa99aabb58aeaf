// ============================================================================
// pse_cdc_handshake.sv : four-phase transfer between two clocks
// ============================================================================

module pse_cdc_handshake #(
  parameter int REQ_WIDTH = 32,
  parameter int RSP_WIDTH = 32
) (
  // source side
  input  logic                 src_clk,
  input  logic                 src_rst_n,
  input  logic                 src_start,
  input  logic                 src_abort,
  input  logic [REQ_WIDTH-1:0] src_data,
  output logic                 src_busy,
  output logic                 src_done,
  output logic [RSP_WIDTH-1:0] src_response,

  // destination side
  input  logic                 dst_clk,
  input  logic                 dst_rst_n,
  input  logic                 dst_ready,
  output logic                 dst_valid,
  output logic [REQ_WIDTH-1:0] dst_data,
  input  logic [RSP_WIDTH-1:0] dst_response
);

  logic                 request;
  logic                 request_sync;
  logic [REQ_WIDTH-1:0] request_data;
  logic                 acknowledge;
  logic                 acknowledge_sync;
  logic [RSP_WIDTH-1:0] response_hold;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // Crossing: acknowledge, two-stage synchronizer
  pse_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The synchronizer reads 0 for two cycles after a reset, so the source
  // waits three cycles before it trusts a low acknowledge and starts again.
  logic [1:0] src_settle;
  logic       src_settled;

  assign src_settled = src_settle == 2'd3;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_settle <= 2'd0;
    end else if (!src_settled) begin
      src_settle <= src_settle + 2'd1;
    end
  end

  assign src_busy = !src_settled | request | acknowledge_sync;

  // request and completion
  logic launch;
  logic finish;

  assign launch = src_start & !src_busy & !src_abort;
  assign finish = request & acknowledge_sync & !src_abort;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request  <= 1'b0;
      src_done <= 1'b0;
    end else begin
      src_done <= finish;
      if (src_abort | finish) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      request_data <= src_data;
    end
  end

  // Crossing: response_hold, held data qualified by the synchronized acknowledge
  always_ff @(posedge src_clk) begin
    if (finish) begin
      src_response <= response_hold;
    end
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  // Crossing: request, two-stage synchronizer
  pse_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // After its reset the destination arms only once dst_ready has risen and
  // the request reads low. The source can still raise a request in the few
  // cycles before it sees dst_ready fall, and dst_ready stays low far longer
  // than the source needs to see it and drop that request.
  logic armed;
  logic capture;

  assign capture = armed & request_sync & !acknowledge & !dst_valid;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      armed       <= 1'b0;
      dst_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (dst_ready & !request_sync) begin
        armed <= 1'b1;
      end
      dst_valid <= capture;
      if (dst_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Crossing: request_data, held data qualified by the synchronized request
  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_data <= request_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      response_hold <= dst_response;
    end
  end

endmodule
