module bank_lane
  import loss_processor_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                request_valid,
  input  logic [BANK_ADDR_BITS-1:0]           request_address,
  input  logic                                request_set,
  input  logic [2:0]                          request_hits,
  input  logic [4*3-1:0]                      request_class_hits,
  output logic                                request_hold,

  input  logic [1:0]                          maintenance_enable,
  input  logic                                maintenance_write,
  input  logic [BANK_ADDR_BITS-1:0]           maintenance_address,

  output logic [1:0]                          memory_enable,
  output logic [1:0]                          memory_write,
  output logic [1:0][BANK_ADDR_BITS-1:0]      memory_address,
  output logic [1:0][RECORD_BITS-1:0]         memory_wdata,
  input  logic [1:0][RECORD_BITS-1:0]         memory_rdata,

  output logic [1:0][RECORD_BITS-1:0]         read_data,
  output logic [1:0]                          set_busy
);

  localparam int FIELDS = 5;

  // stage R
  logic                                forward_data;
  logic                                match_add;
  logic                                write_busy;
  logic                                advance;
  logic                                read;
  logic [1:0]                          lane_read;
  logic [1:0]                          lane_write;
  logic [1:0]                          read_pending;

  // stage D
  logic                                d_valid;
  logic                                d_clk;
  logic [BANK_ADDR_BITS-1:0]           d_address;
  logic                                d_set;
  logic [FIELDS-1:0][2:0]              d_increments;
  logic                                forward_add;
  logic                                forward_write;
  logic                                forward;

  // stage A
  logic                                a_valid;
  logic                                a_clk;
  logic [BANK_ADDR_BITS-1:0]           a_address;
  logic                                a_set;
  logic [FIELDS-1:0][2:0]              a_increments;
  logic [FIELDS-1:0]                   select_forward;
  logic [FIELDS-1:0]                   select_set;
  logic [RECORD_BITS-1:0]              sum_next;

  // stage W
  logic                                w_valid;
  logic                                w_clk;
  logic [BANK_ADDR_BITS-1:0]           w_address;
  logic                                w_set;
  logic [RECORD_BITS-1:0]              sum;

  // read, or take the sum of the update just ahead
  assign forward_data = d_valid && d_set == request_set && d_address == request_address;
  assign match_add = a_valid && a_set == request_set && a_address == request_address;
  assign write_busy = w_valid && w_set == request_set;

  // a read of the slot in A, with another update in D, is held until that slot is written,
  // because the sum register holds only the most recent sum when the read data arrives
  assign request_hold = request_valid & ~forward_data & (write_busy | (match_add & d_valid));
  assign advance = request_valid & ~request_hold;
  assign read = advance & ~forward_data;

  // macro ports, lane and maintenance never use the same macro in one cycle
  for (genvar index = 0; index < 2; index++) begin : g_memory
    logic                   read_clk;
    logic [RECORD_BITS-1:0] read_register;

    assign lane_read[index] = read && request_set == 1'(index);
    assign lane_write[index] = w_valid && w_set == 1'(index);
    assign memory_enable[index] = lane_read[index] | lane_write[index] | maintenance_enable[index];
    assign memory_write[index] = lane_write[index] | (maintenance_enable[index] & maintenance_write);
    assign memory_address[index] = lane_write[index] ? w_address
                                 : lane_read[index] ? request_address
                                 : maintenance_address;
    // a macro takes the sum only when the lane writes it, and zero otherwise,
    // so a maintenance write of the other set can share the cycle
    assign memory_wdata[index] = sum & {RECORD_BITS{lane_write[index]}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[index] <= 1'b0;
      end else begin
        read_pending[index] <= memory_enable[index] & ~memory_write[index];
      end
    end

    // read data register at the macro pins
    clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (read_pending[index]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= memory_rdata[index];
    end

    assign read_data[index] = read_register;
  end

  // stage D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= advance;
    end
  end

  clock_gate u_d_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_address <= request_address;
    d_set <= request_set;
    d_increments <= {request_class_hits, request_hits};
  end

  // forwarding selects for stage A
  assign forward_add = a_valid && a_set == d_set && a_address == d_address;
  assign forward_write = w_valid && w_set == d_set && w_address == d_address;
  assign forward = forward_add | (~a_valid & forward_write);

  // stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= d_valid;
    end
  end

  clock_gate u_a_clock_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  // selects are replicated per field to keep stage A a short select and add
  always_ff @(posedge a_clk) begin
    a_address <= d_address;
    a_set <= d_set;
    a_increments <= d_increments;
    select_forward <= {FIELDS{forward}};
    select_set <= {FIELDS{d_set}};
  end

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int WIDTH = (field == 0) ? 16 : 12;
    localparam int LOW = (field == 0) ? 0 : 16 + 12 * (field - 1);

    logic [WIDTH-1:0] base;
    logic [WIDTH:0]   total;

    assign base = select_forward[field] ? sum[LOW +: WIDTH]
                : select_set[field] ? read_data[1][LOW +: WIDTH]
                : read_data[0][LOW +: WIDTH];
    assign total = {1'b0, base} + (WIDTH + 1)'(a_increments[field]);
    assign sum_next[LOW +: WIDTH] = total[WIDTH] ? {WIDTH{1'b1}} : total[WIDTH-1:0];
  end

  // stage W, the sum register keeps its value while A is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= a_valid;
    end
  end

  clock_gate u_w_clock_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_address <= a_address;
    w_set <= a_set;
    sum <= sum_next;
  end

  for (genvar index = 0; index < 2; index++) begin : g_busy
    assign set_busy[index] = (d_valid && d_set == 1'(index))
                           | (a_valid && a_set == 1'(index))
                           | (w_valid && w_set == 1'(index));
  end

endmodule
