// Configuration block

module config_block
  import qcache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // transfer from the AHB slave, held stable while request is high
  input  logic request,
  input  logic [15:2] request_address,
  input  logic request_write,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic busy,
  output logic [31:0] response_data,
  output logic response_error,
  output logic core_ready,

  // handle tables
  output logic [1:0] lookup_pause,
  output logic table_write,
  output logic [HANDLE_WIDTH-1:0] table_address,
  output logic [TABLE_WIDTH-1:0] table_write_data,
  input  logic [TABLE_PARITY_BIT:0] table_read_data,

  // address-space file
  output logic asid_write,
  output logic asid_read,
  output logic [CORE_WIDTH-1:0] asid_read_core,
  output logic [CORE_WIDTH-1:0] asid_core,
  output logic [ASID_WIDTH-1:0] asid_write_data,
  input  logic [ASID_WIDTH-1:0] asid_read_data,

  // queue configuration
  output logic lookup_hold,
  input  logic [1:0] lookup_empty,
  output logic config_request,
  output logic [PQUEUE_WIDTH-1:0] config_queue,
  output logic [CONFIG_ENABLE_BIT:0] config_word,
  input  logic config_taken,
  input  logic [BANKS-1:0] config_ack,

  // header parity errors from both lookups
  input  logic [1:0] header_error,
  input  logic [1:0][CORE_WIDTH-1:0] header_error_core,
  input  logic [1:0][TAG_WIDTH-1:0] header_error_tag,
  input  logic [1:0][HANDLE_WIDTH-1:0] header_error_handle,

  // sensor registers
  output logic sensor_write,
  output logic [DROOP_WIDTH-1:0] sensor_write_threshold,
  output logic sensor_write_enable,
  input  logic [DROOP_WIDTH-1:0] sensor_threshold,
  input  logic sensor_enable,
  input  logic [DROOP_WIDTH-1:0] sensor_code,
  input  logic sensor_alarm,

  // bank state clear
  input  logic [BANKS-1:0] init_done
);

  // register words
  localparam logic [15:2] SENSOR_CODE = 14'h2000;
  localparam logic [15:2] SENSOR_CONTROL = 14'h2001;
  localparam logic [15:2] CONFIG_STATUS = 14'h2002;
  localparam logic [15:2] HEADER_ERRORS = 14'h2003;
  localparam logic [15:2] HEADER_ERROR_LOG = 14'h2004;

  typedef enum logic [3:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE_WRITE,
    ACCESS_TABLE_READ,
    ACCESS_TABLE_DATA,
    ACCESS_ASID_WRITE,
    ACCESS_ASID_READ,
    ACCESS_ASID_DATA,
    ACCESS_ANSWER
  } access_state_t;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_HOLD,
    CONFIG_INJECT,
    CONFIG_WAIT
  } config_state_t;

  access_state_t access_state;
  access_state_t access_next;
  config_state_t config_state;

  logic request_sync;
  logic capture;
  logic capture_clock;
  logic [15:2] address;
  logic write;
  logic [31:0] data;

  logic handle_space;
  logic asid_space;
  logic config_space;
  logic register_space;
  logic read_only;
  logic config_refused;
  logic decode_error;
  logic [31:0] register_value;
  logic response_load;
  logic response_clock;
  logic [ASID_WIDTH-1:0] asid_value;
  logic asid_clock;

  logic clearing;
  logic [HANDLE_WIDTH-1:0] clear_index;
  logic config_pending;
  logic config_completed;
  logic config_post;
  logic config_clock;

  logic [15:0] error_count;
  logic [1:0] error_events;
  logic [16:0] error_sum;
  logic error_clear;
  logic [31:0] error_log;
  logic log_clock;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  // Capture the held transfer
  assign capture = access_state == ACCESS_IDLE && request_sync;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address <= request_address;
    write <= request_write;
    data <= request_data;
  end

  // Decode the address
  assign handle_space = address[15:13] == 3'b000;
  assign asid_space = address[15:9] == 7'b0010000;
  assign config_space = address[15:12] == 4'b0100;
  assign register_space = address[15:5] == SENSOR_CODE[15:5] && address[4:2] <= HEADER_ERROR_LOG[4:2];
  assign read_only = address == SENSOR_CODE || address == CONFIG_STATUS || address == HEADER_ERROR_LOG;
  assign config_refused = config_space && write && (config_pending || data[13:10] > 4'(MAX_LOG2_SIZE));
  assign decode_error = !core_ready || !(handle_space || asid_space || config_space || register_space)
                      || (register_space && write && read_only) || config_refused;

  always_comb begin
    case (address)
      SENSOR_CODE: register_value = {15'd0, sensor_alarm, 6'd0, sensor_code};
      SENSOR_CONTROL: register_value = {15'd0, sensor_enable, 6'd0, sensor_threshold};
      CONFIG_STATUS: register_value = {30'd0, config_completed, config_pending};
      HEADER_ERRORS: register_value = {16'd0, error_count};
      HEADER_ERROR_LOG: register_value = error_log;
      default: register_value = '0;
    endcase
  end

  // Step through the transfer
  always_comb begin
    access_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (request_sync) begin
          access_next = ACCESS_DECODE;
        end
      end
      ACCESS_DECODE: begin
        if (decode_error) begin
          access_next = ACCESS_ANSWER;
        end else if (handle_space && write) begin
          access_next = ACCESS_TABLE_WRITE;
        end else if (handle_space) begin
          access_next = ACCESS_TABLE_READ;
        end else if (asid_space && write) begin
          access_next = ACCESS_ASID_WRITE;
        end else if (asid_space) begin
          access_next = ACCESS_ASID_READ;
        end else begin
          access_next = ACCESS_ANSWER;
        end
      end
      ACCESS_TABLE_READ: access_next = ACCESS_TABLE_DATA;
      ACCESS_ASID_READ: access_next = ACCESS_ASID_DATA;
      ACCESS_TABLE_WRITE,
      ACCESS_TABLE_DATA,
      ACCESS_ASID_WRITE,
      ACCESS_ASID_DATA: access_next = ACCESS_ANSWER;
      ACCESS_ANSWER: begin
        if (!request_sync) begin
          access_next = ACCESS_IDLE;
        end
      end
      default: access_next = ACCESS_IDLE;
    endcase
  end

  // Acknowledge and busy are flops because they cross to the AHB clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      busy <= 1'b0;
    end else begin
      access_state <= access_next;
      acknowledge <= access_next == ACCESS_ANSWER;
      busy <= access_next != ACCESS_IDLE;
    end
  end

  // Register the ASID read before the response multiplexer
  // The 128-way read of the address-space file and the response multiplexer
  // do not fit in one core_clk cycle, so an ASID read takes one cycle more.
  clock_gate u_asid_gate (
    .clk(clk),
    .enable(asid_read),
    .test_enable(scan_en),
    .gated_clk(asid_clock)
  );

  always_ff @(posedge asid_clock) begin
    asid_value <= asid_read_data;
  end

  // Response data and error, held while acknowledge is high
  assign response_load = access_state == ACCESS_DECODE || access_state == ACCESS_TABLE_DATA || access_state == ACCESS_ASID_DATA;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    case (access_state)
      ACCESS_TABLE_DATA: response_data <= 32'(table_read_data);
      ACCESS_ASID_DATA: response_data <= 32'(asid_value);
      default: response_data <= register_value;
    endcase
    response_error <= access_state == ACCESS_DECODE && decode_error;
  end

  // Clear both tables and the ASID file after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      core_ready <= 1'b0;
    end else begin
      if (clear_index == HANDLE_WIDTH'(HANDLES - 1)) begin
        clearing <= 1'b0;
      end
      clear_index <= clear_index + HANDLE_WIDTH'(clearing);
      core_ready <= !clearing & (&init_done);
    end
  end

  // Handle table access
  // Port 0's lookup also pauses for register reads, which use its table copy
  // and its ASID read port.
  assign lookup_pause[0] = clearing || access_state == ACCESS_TABLE_WRITE || access_state == ACCESS_TABLE_READ
                       || access_state == ACCESS_ASID_READ;
  assign lookup_pause[1] = clearing || access_state == ACCESS_TABLE_WRITE;
  assign table_write = clearing || access_state == ACCESS_TABLE_WRITE;
  assign table_address = clearing ? clear_index : address[12:2];
  assign table_write_data = clearing ? '0 : TABLE_WIDTH'({^data[TABLE_DEQ_BIT:0], data[TABLE_DEQ_BIT:0]});

  // Address-space file access
  assign asid_write = clearing ? clear_index < HANDLE_WIDTH'(CORES) : access_state == ACCESS_ASID_WRITE;
  assign asid_read = access_state == ACCESS_ASID_READ;
  assign asid_core = clearing ? clear_index[CORE_WIDTH-1:0] : address[8:2];
  assign asid_write_data = clearing ? '0 : data[ASID_WIDTH-1:0];

  // Copy the row of an ASID read
  // Its own copy keeps the clear multiplexer and the table address load off
  // port 0's read select. The copy is loaded in the decode cycle, ahead of
  // the read.
  always_ff @(posedge clk) begin
    asid_read_core <= address[8:2];
  end

  // Register writes
  assign sensor_write = access_state == ACCESS_DECODE && !decode_error && write && address == SENSOR_CONTROL;
  assign sensor_write_threshold = data[DROOP_WIDTH-1:0];
  assign sensor_write_enable = data[16];
  assign error_clear = access_state == ACCESS_DECODE && !decode_error && write && address == HEADER_ERRORS;
  assign config_post = access_state == ACCESS_DECODE && !decode_error && write && config_space;

  // Post the queue configuration
  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_post),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_queue <= address[11:2];
    config_word <= {data[16], data[13:0]};
  end

  // Drain both ports, then inject the configuration
  // Every request checked before the post enters its bank or is rejected
  // before the configuration, so none of them can see the new queue state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      config_completed <= 1'b0;
    end else begin
      case (config_state)
        CONFIG_IDLE: begin
          if (config_post) begin
            config_state <= CONFIG_HOLD;
            config_completed <= 1'b0;
          end
        end
        CONFIG_HOLD: begin
          if (&lookup_empty) begin
            config_state <= CONFIG_INJECT;
          end
        end
        CONFIG_INJECT: begin
          if (config_taken) begin
            config_state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (|config_ack) begin
            config_state <= CONFIG_IDLE;
            config_completed <= 1'b1;
          end
        end
        default: config_state <= CONFIG_IDLE;
      endcase
    end
  end

  assign config_pending = config_state != CONFIG_IDLE;
  assign lookup_hold = config_state == CONFIG_HOLD || config_state == CONFIG_INJECT;
  assign config_request = config_state == CONFIG_INJECT;

  // Count header parity errors, saturating
  assign error_events = 2'(header_error[0]) + 2'(header_error[1]);
  assign error_sum = 17'(error_count) + 17'(error_events);

  always_ff @(posedge clk) begin
    if (!rst_n || error_clear) begin
      error_count <= '0;
    end else if (error_sum[16]) begin
      error_count <= '1;
    end else begin
      error_count <= error_sum[15:0];
    end
  end

  // Log the latest header parity error; port 1 wins a tie
  clock_gate u_log_gate (
    .clk(clk),
    .enable(header_error != '0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(log_clock)
  );

  always_ff @(posedge log_clock) begin
    if (!rst_n) begin
      error_log <= '0;
    end else if (header_error[1]) begin
      error_log <= {1'b1, header_error_handle[1], header_error_core[1], header_error_tag[1]};
    end else begin
      error_log <= {1'b0, header_error_handle[0], header_error_core[0], header_error_tag[0]};
    end
  end

endmodule
