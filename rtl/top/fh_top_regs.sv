// Top registers and lane configuration

module fh_top_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [13:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_error,
  input  logic [7:0]       free_cells,
  input  logic [7:0]       count_event,
  output logic [22:0]      gap_timeout,
  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4648_0001;
  localparam logic [22:0] GAP_TIMEOUT_RESET = 23'h00_2000;
  localparam logic [22:0] GAP_TIMEOUT_MIN = 23'd16;
  localparam logic [4:0] LANE_TIMEOUT_LAST = 5'd31;

  logic [3:0]       region;
  logic [9:0]       word;
  logic             top_select;
  logic [3:0]       lane_select;
  logic             lane_access;
  logic             top_mapped;
  logic [31:0]      top_data;
  logic             top_write;

  logic [7:0]       event_pulse;
  logic [7:0][31:0] event_count;

  logic [3:0]       lane_pending;
  logic [4:0]       lane_timer;
  logic             lane_answer;
  logic             lane_timeout;
  logic [31:0]      lane_data;

  // Decode the word address
  assign region = bus_addr[13:10];
  assign word = bus_addr[9:0];
  assign top_select = region == 4'd0;
  assign lane_select[0] = region == 4'd1;
  assign lane_select[1] = region == 4'd2;
  assign lane_select[2] = region == 4'd3;
  assign lane_select[3] = region == 4'd4;
  assign lane_access = |lane_select;

  // Select the top register read data
  always_comb begin
    top_data = '0;
    top_mapped = top_select & (word[9:4] == 6'd0);
    case (word[3:0])
      4'd0: top_data = BLOCK_ID;
      4'd1: top_data[22:0] = gap_timeout;
      4'd2: top_data[7:0] = free_cells;
      4'd4: top_data = event_count[0];
      4'd5: top_data = event_count[1];
      4'd6: top_data = event_count[2];
      4'd7: top_data = event_count[3];
      4'd8: top_data = event_count[4];
      4'd9: top_data = event_count[5];
      4'd10: top_data = event_count[6];
      4'd11: top_data = event_count[7];
      default: top_mapped = 1'b0;
    endcase
  end

  // Write the read-write registers
  assign top_write = bus_req & bus_write & top_select & (word[9:4] == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_timeout <= GAP_TIMEOUT_RESET;
    end else if (top_write) begin
      if (word[3:0] == 4'd1) begin
        gap_timeout <= (bus_wdata[22:4] == '0) ? GAP_TIMEOUT_MIN : bus_wdata[22:0];
      end
    end
  end

  // Count sequencer events, registered first to keep the adders off the core's paths
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
      event_count <= '0;
    end else begin
      event_pulse <= count_event;
      for (int i = 0; i < 8; i++) begin
        if (event_pulse[i]) begin
          event_count[i] <= event_count[i] + 32'd1;
        end
      end
    end
  end

  // Issue lane requests, one at a time
  assign cfg_write = bus_write;
  assign cfg_addr = {word, 2'b00};
  assign cfg_wdata = bus_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= '0;
    end else begin
      cfg_req <= bus_req ? lane_select : 4'd0;
    end
  end

  // Wait for the lane's acknowledge. A lane whose region is stopped never
  // answers, so give up after 32 cycles rather than hold the bus.
  assign lane_answer = |(cfg_ack & lane_pending);
  assign lane_timeout = |lane_pending & (lane_timer == LANE_TIMEOUT_LAST) & ~lane_answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pending <= '0;
    end else if (bus_req) begin
      lane_pending <= lane_select;
    end else if (lane_answer | lane_timeout) begin
      lane_pending <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      lane_timer <= '0;
    end else if (|lane_pending) begin
      lane_timer <= lane_timer + 5'd1;
    end
  end

  // Select the answering lane's read data
  always_comb begin
    lane_data = '0;
    for (int n = 0; n < 4; n++) begin
      lane_data = lane_data | (lane_pending[n] ? cfg_rdata[n] : 32'd0);
    end
  end

  // Return the response
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= (bus_req & ~lane_access) | lane_answer | lane_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_answer) begin
      bus_rdata <= bus_write ? 32'd0 : lane_data;
      bus_error <= 1'b0;
    end else if (lane_timeout) begin
      bus_rdata <= '0;
      bus_error <= 1'b1;
    end else if (bus_req) begin
      bus_rdata <= (bus_write | ~top_mapped) ? 32'd0 : top_data;
      bus_error <= ~top_mapped & ~lane_access;
    end
  end

endmodule
