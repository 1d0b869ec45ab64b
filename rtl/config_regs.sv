// Register file reached by config lanes. A request is first registered beside
// the registers, away from the broadcast, and carried out in the next cycle.
// Its response goes into a four-entry queue that the arbiter drains into
// lane 0, and the queue count is also the number of outstanding requests. A
// restart empties the queue, so the requests still waiting are cancelled
// without a response.
module config_regs
  import crayfish_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        running,

  // requests
  input  logic [1:0]                  config_valid,
  input  logic [179:0]                config_flit,

  // responses
  output logic                        response_valid,
  output logic [89:0]                 response_flit,
  input  logic                        response_grant,

  // controls
  output logic [CHANNELS-1:0]         channel_enable,

  // events
  input  logic [CHANNELS-1:0]         token_sent,
  input  logic [CHANNELS-1:0]         token_received,
  input  logic [4*CHANNELS-1:0]       rx_error,
  input  logic [CHANNELS-1:0]         credit_error,
  input  logic                        reserved_error,
  input  logic                        far_restarted,
  input  logic                        far_slots_error,
  input  logic                        restart_entry,
  input  logic [5:0]                  restart_drops,
  input  logic [COUNT_BITS-1:0]       far_slots
);

  localparam logic [63:0] ID_VALUE = 64'h4352_4159_5342_0100;
  localparam int RESPONSE_DEPTH = 4;
  localparam int ERROR_BITS = 44;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0001;
  localparam logic [15:0] ADDRESS_CHANNEL_ENABLE = 16'h0002;
  localparam logic [15:0] ADDRESS_ERROR_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_RESTART_DROPS = 16'h0004;
  localparam logic [15:0] ADDRESS_LINK_STATUS = 16'h0005;
  localparam logic [15:0] ADDRESS_STORES_SENT = 16'h0010;
  localparam logic [15:0] ADDRESS_STORES_LANDED = 16'h0018;

  localparam logic [1:0] OPERATION_WRITE = 2'd1;

  // request pick
  // Only one request a beat is taken. A second config lane, a response type
  // or a request beyond four outstanding is dropped and flagged.
  logic                 request_valid;
  logic [89:0]          request_flit;
  logic                 double_request;
  logic                 request_clk;
  logic [1:0]           request_operation;
  logic [7:0]           request_tag;
  logic [15:0]          request_address;
  logic [63:0]          request_data;
  logic                 request_write;
  logic                 queue_full;
  logic                 request_accept;
  logic                 config_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      double_request <= 1'b0;
    end else begin
      request_valid <= (config_valid != '0);
      double_request <= (config_valid == 2'b11);
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (config_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_flit <= config_valid[0] ? config_flit[89:0] : config_flit[179:90];
  end

  assign request_data = request_flit[63:0];
  assign request_address = request_flit[79:64];
  assign request_tag = request_flit[87:80];
  assign request_operation = request_flit[89:88];
  assign request_write = (request_operation == OPERATION_WRITE);

  // A request still in the register when a restart begins is cancelled
  // like the queued ones.
  assign request_accept = request_valid && running && !request_operation[1] && !queue_full;
  assign config_error = running && (double_request || (request_valid && !request_accept));

  // registers
  logic [63:0]            scratch;
  logic [ERROR_BITS-1:0]  error_status;
  logic [31:0]            drop_count;
  logic [15:0]            restart_count;
  logic [31:0]            stores_sent [CHANNELS];
  logic [31:0]            stores_landed [CHANNELS];
  logic [63:0]            link_status;

  assign link_status = {16'b0, restart_count, 15'b0, running, 1'b0, far_slots, 1'b0, COUNT_BITS'(SLOTS)};

  // address decode
  logic write_scratch;
  logic write_enable;
  logic write_error;

  assign write_scratch = request_accept && request_write && (request_address == ADDRESS_SCRATCH);
  assign write_enable = request_accept && request_write && (request_address == ADDRESS_CHANNEL_ENABLE);
  assign write_error = request_accept && request_write && (request_address == ADDRESS_ERROR_STATUS);

  // read value, taken before this cycle's updates
  logic [63:0] read_data;

  always_comb begin
    read_data = '0;
    case (request_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_SCRATCH: read_data = scratch;
      ADDRESS_CHANNEL_ENABLE: read_data = 64'(channel_enable);
      ADDRESS_ERROR_STATUS: read_data = 64'(error_status);
      ADDRESS_RESTART_DROPS: read_data = 64'(drop_count);
      ADDRESS_LINK_STATUS: read_data = link_status;
      default: read_data = '0;
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      if (request_address == ADDRESS_STORES_SENT + 16'(c)) begin
        read_data = 64'(stores_sent[c]);
      end
      if (request_address == ADDRESS_STORES_LANDED + 16'(c)) begin
        read_data = 64'(stores_landed[c]);
      end
    end
  end

  // A write answers with what the register now holds from that write. Hardware
  // updates of the same cycle are not shown, as for a read.
  logic [63:0]           response_data;
  logic [ERROR_BITS-1:0] error_cleared;

  assign error_cleared = error_status & ~request_data[ERROR_BITS-1:0];

  always_comb begin
    response_data = read_data;
    if (request_write) begin
      case (request_address)
        ADDRESS_SCRATCH: response_data = request_data;
        ADDRESS_CHANNEL_ENABLE: response_data = 64'(request_data[CHANNELS-1:0]);
        ADDRESS_ERROR_STATUS: response_data = 64'(error_cleared);
        default: response_data = read_data;
      endcase
    end
  end

  // scratch and channel enable
  logic scratch_clk;

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= '1;
    end else if (write_enable) begin
      channel_enable <= request_data[CHANNELS-1:0];
    end
  end

  // error status, set wins over a same-cycle clear
  logic [ERROR_BITS-1:0] error_set;
  logic [ERROR_BITS-1:0] error_clear;

  assign error_set = {far_slots_error, far_restarted, config_error, reserved_error, credit_error, rx_error};
  assign error_clear = write_error ? request_data[ERROR_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
    end
  end

  // restart counts
  logic drop_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (restart_entry || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      restart_count <= '0;
    end else begin
      drop_count <= drop_count + 32'(restart_drops);
      restart_count <= restart_count + 1'b1;
    end
  end

  // store counters
  for (genvar c = 0; c < CHANNELS; c++) begin : g_counter
    logic sent_clk;
    logic landed_clk;

    clock_gate u_sent_gate (
      .clk         (clk),
      .enable      (token_sent[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (sent_clk)
    );

    clock_gate u_landed_gate (
      .clk         (clk),
      .enable      (token_received[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (landed_clk)
    );

    logic [31:0] sent;
    logic [31:0] landed;

    always_ff @(posedge sent_clk) begin
      if (!rst_n) begin
        sent <= '0;
      end else begin
        sent <= sent + 1'b1;
      end
    end

    always_ff @(posedge landed_clk) begin
      if (!rst_n) begin
        landed <= '0;
      end else begin
        landed <= landed + 1'b1;
      end
    end

    assign stores_sent[c] = sent;
    assign stores_landed[c] = landed;
  end

  // response queue
  localparam int POINTER_BITS = $clog2(RESPONSE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    response_read;
  logic [89:0]             response_entry [RESPONSE_DEPTH];
  logic [89:0]             response_next;

  assign queue_full = (count == (POINTER_BITS + 1)'(RESPONSE_DEPTH));
  assign response_valid = (count != '0);
  assign response_read = response_grant && response_valid;
  assign response_next = {2'b10 | request_operation, request_tag, request_address, response_data};

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (request_accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (response_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(request_accept) - (POINTER_BITS + 1)'(response_read);
    end
  end

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_response
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (request_accept && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [89:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= response_next;
    end

    assign response_entry[i] = stored;
  end

  assign response_flit = response_entry[read_pointer];

endmodule
