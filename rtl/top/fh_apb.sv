// APB register bridge

module fh_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  // Byte lanes are not selectable, so bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  output logic        bus_req,
  output logic        bus_write,
  output logic [13:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  logic        request;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        start;
  logic        finish;

  logic        request_seen;
  logic        ack;
  logic        pending;
  logic        abandoned;
  logic        accept;
  logic        respond;
  logic        refuse;
  logic [31:0] response_data;
  logic        response_error;

  // APB side, apb_clk

  fh_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (apb_clk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Start only once the previous handshake has closed on both sides
  assign start = apb_psel & ~request & ~apb_pready & ~ack_seen;

  // Complete in the access phase only
  assign finish = request & ack_seen & apb_penable;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      apb_pready  <= finish;
      apb_pslverr <= finish & response_error;
      apb_prdata  <= finish ? response_data : '0;
    end
  end

  // Hold the request fields while they cross
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr[15:2];
      request_wdata <= apb_pwdata;
    end
  end

  // Core side, sequencer region clock

  fh_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign accept = request_seen & ~ack & ~pending & ~rst;

  // A response to a request that has since been withdrawn is dropped
  assign respond = bus_ack & request_seen & ~abandoned;

  // Answer with an error while the core is in reset
  assign refuse = rst & request_seen & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= accept;
    end
  end

  // Capture the request once it has crossed
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_write <= request_write;
      bus_addr  <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  // Track the access in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= 1'b0;
      abandoned <= 1'b0;
    end else if (bus_ack) begin
      pending   <= 1'b0;
      abandoned <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (pending & ~request_seen) begin
      abandoned <= 1'b1;
    end
  end

  // The acknowledge follows the request down in and out of reset, so it needs
  // no reset term of its own.
  always_ff @(posedge clk) begin
    if (~request_seen) begin
      ack <= 1'b0;
    end else if (respond | refuse) begin
      ack <= 1'b1;
    end
  end

  // Hold the response while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (refuse) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end else if (respond) begin
      response_data  <= bus_rdata;
      response_error <= bus_error;
    end
  end

endmodule
