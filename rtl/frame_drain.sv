module frame_drain
  import loss_processor_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   start,
  input  logic                                   drain_set,
  input  logic [15:0]                            frame_number,
  input  logic [15:0]                            frame_turns,
  input  logic                                   frame_overrun,
  output logic                                   done,
  output logic                                   memories_ready,

  output logic [3:0][1:0]                        maintenance_enable,
  output logic [3:0]                             maintenance_write,
  output logic [3:0][BANK_ADDR_BITS-1:0]         maintenance_address,
  input  logic [3:0][1:0][RECORD_BITS-1:0]       read_data,

  output logic                                   out_valid,
  output logic [RECORD_BITS-1:0]                 out_data,
  input  logic                                   out_ready
);

  logic                          clearing;
  logic                          reading;
  logic                          header_pending;
  logic [SLOT_BITS-1:0]          read_slot;
  logic [SLOT_BITS-1:0]          take_slot;
  logic [2:0]                    outstanding;
  logic [2:0]                    landed;
  logic                          issue;
  logic                          take;
  logic                          after_read;
  logic                          header_offered;
  logic [1:0]                    zero_bank;
  logic [BANK_ADDR_BITS-1:0]     zero_address;
  logic [1:0]                    drain_select;
  logic [RECORD_BITS-1:0]        header;
  logic [3:0][RECORD_BITS-1:0]   set_record;

  assign clearing = ~memories_ready;

  // a record waits in the read data register of its macro until it is taken,
  // so at most four reads, one per bank, run ahead of the output stage
  // each read is followed by a zero write to the drained set, which the lanes
  // do not use, so the drain never waits on the acquiring set
  assign issue = reading & ~outstanding[2];
  // the header is offered from the cycle in which record 0 lands in its read
  // data register, so record 0 follows the header without an idle cycle
  assign header_offered = header_pending & (after_read | (landed != '0));
  assign out_valid = header_offered | (~header_pending & (landed != '0));
  assign take = ~header_pending & (landed != '0) & out_ready;
  assign done = take & (&take_slot);

  assign header = {FRAME_HEADER_MARK, frame_number, frame_turns, frame_overrun, 23'd0};
  assign out_data = header_pending ? header : set_record[take_slot[1:0]];

  // memory clear after reset, then read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memories_ready <= 1'b0;
      read_slot <= '0;
      reading <= 1'b0;
    end else if (clearing) begin
      read_slot <= read_slot + SLOT_BITS'(4);
      if (&read_slot[SLOT_BITS-1:2]) begin
        memories_ready <= 1'b1;
      end
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (issue && &read_slot) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_slot <= read_slot + SLOT_BITS'(1);
      end
    end
  end

  // header, records in flight and take pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      take_slot <= '0;
      outstanding <= '0;
      landed <= '0;
    end else begin
      if (start) begin
        header_pending <= 1'b1;
      end else if (header_offered && out_ready) begin
        header_pending <= 1'b0;
      end
      if (take) begin
        take_slot <= take_slot + SLOT_BITS'(1);
      end
      outstanding <= outstanding + 3'(issue) - 3'(take);
      landed <= landed + 3'(after_read) - 3'(take);
    end
  end

  // in the cycle after a read its record lands and its address is written with zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_read <= 1'b0;
    end else begin
      after_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    zero_bank <= read_slot[1:0];
    zero_address <= read_slot[SLOT_BITS-1:2];
  end

  assign drain_select = drain_set ? 2'b10 : 2'b01;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_bank;
    logic zero_bank_hit;

    assign set_record[bank] = drain_set ? read_data[bank][1] : read_data[bank][0];
    assign read_bank = issue && read_slot[1:0] == 2'(bank);
    assign zero_bank_hit = after_read && zero_bank == 2'(bank);
    assign maintenance_enable[bank] = clearing ? 2'b11
                                    : (read_bank | zero_bank_hit) ? drain_select
                                    : 2'b00;
    assign maintenance_write[bank] = clearing | zero_bank_hit;
    assign maintenance_address[bank] = zero_bank_hit ? zero_address : read_slot[SLOT_BITS-1:2];
  end

endmodule
