module tracked_list
  import loss_processor_pkg::*;
#(
  parameter int TRACKED_PULSES = 2
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic                                          insert,
  input  logic [AMPLITUDE_BITS-1:0]                     insert_amplitude,
  input  logic                                          inserted,
  input  logic [TAPS*TAP_BITS-1:0]                      template_taps,
  output logic [TRACKED_PULSES-1:0][AMPLITUDE_BITS-1:0] tails,
  output logic [TRACKED_PULSES-1:0]                     oldest
);

  localparam int POINTER_BITS = $clog2(TRACKED_PULSES);

  logic [POINTER_BITS-1:0]                       pointer;
  logic [TRACKED_PULSES-1:0]                     write;
  logic [TRACKED_PULSES-1:0]                     live;
  logic [TRACKED_PULSES-1:0]                     live_previous;
  logic [TRACKED_PULSES-1:0]                     entry_clk;
  logic [TRACKED_PULSES-1:0]                     tail_clk;
  logic [TRACKED_PULSES-1:0][AMPLITUDE_BITS-1:0] amplitude;
  logic [TRACKED_PULSES-1:0][3:0]                age;
  logic [TRACKED_PULSES-1:0][3:0]                age_older;
  logic [TRACKED_PULSES-1:0][TAP_BITS-1:0]       tap;
  logic [TRACKED_PULSES-1:0][TAP_BITS-1:0]       tap_older;

  // The entries form a ring and a hit overwrites the oldest one in place.
  // The pointer moves one edge after the write, which is early enough
  // because two hits are at least two samples apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (inserted) begin
      pointer <= (pointer == POINTER_BITS'(TRACKED_PULSES - 1)) ? '0 : pointer + 1'b1;
    end
  end

  for (genvar i = 0; i < TRACKED_PULSES; i++) begin : g_entry
    assign oldest[i] = pointer == POINTER_BITS'(i);
    assign write[i] = insert && oldest[i];

    // amplitude, written only by a hit
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        amplitude[i] <= '0;
      end else begin
        amplitude[i] <= insert_amplitude;
      end
    end

    // next age and tap, prepared before the decision
    // Age 0 marks an empty or expired entry, whose tap is 0.
    always_comb begin
      age_older[i] = (age[i] == 4'd0 || age[i] == 4'(TAPS)) ? 4'd0 : age[i] + 4'd1;
      tap_older[i] = '0;
      for (int k = 4; k < TAPS; k++) begin
        if (age[i] == 4'(k)) begin
          tap_older[i] = template_taps[TAP_BITS*(k+1)-1 -: TAP_BITS];
        end
      end
    end

    // a new entry starts at age 4, the first age not covered by the speculative tails
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age[i] <= '0;
      end else if (write[i]) begin
        age[i] <= 4'd4;
      end else begin
        age[i] <= age_older[i];
      end
    end

    // live flag of the last cycle
    assign live[i] = write[i] || age[i] != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_previous[i] <= 1'b0;
      end else begin
        live_previous[i] <= live[i];
      end
    end

    // tap and tail, clocked while live and once after expiry
    // A nonzero age implies a live last cycle, so the write and the registered
    // flag give "live in this or the last cycle" with one OR on the write path.
    // The edge after expiry loads the product of the zero tap.
    clock_gate u_tail_clock_gate (
      .clk         (clk),
      .enable      (write[i] || live_previous[i]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk[i])
    );

    always_ff @(posedge tail_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        tap[i] <= '0;
      end else if (write[i]) begin
        tap[i] <= template_taps[TAP_BITS*4-1 -: TAP_BITS];
      end else begin
        tap[i] <= tap_older[i];
      end
    end

    tail_multiplier u_tail_multiplier (
      .clk       (tail_clk[i]),
      .rst_n     (rst_n),
      .amplitude (amplitude[i]),
      .tap       (tap[i]),
      .tail      (tails[i])
    );
  end

endmodule
