// Pause history writer

module history_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Episode records from the partitions
  input  logic [7:0]        rec_valid,
  input  logic [7:0][2:0]   rec_queue,
  input  logic [7:0][15:0]  rec_duration,

  // Read port for the victim selector
  input  logic              read_enable,
  input  logic [6:0]        read_address,
  output logic [63:0]       read_data,

  // Written slots of each queue, indexed by 8 x port + priority
  output logic [63:0][2:0]  slot_ptr,
  output logic [63:0]       slot_full
);

  logic [7:0]        hold_valid;
  logic [7:0][2:0]   hold_queue;
  logic [7:0][15:0]  hold_duration;
  logic [7:0]        hold_clk;
  logic [2:0]        turn;
  logic [7:0]        serve;

  logic              write_valid;
  logic [5:0]        write_queue;
  logic [15:0]       write_duration;

  logic [2:0]        write_slot;
  logic              bank_write_enable;
  logic [6:0]        bank_write_address;
  logic [15:0]       bank_write_duration;
  logic [1:0]        bank_write_lane;
  logic [63:0]       bank_write_data;
  logic [63:0]       bank_write_mask;

  // Serve one port a cycle in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  always_comb begin
    serve = '0;
    serve[turn] = hold_valid[turn];
  end

  // Hold each port's record until its turn
  for (genvar p = 0; p < 8; p++) begin : g_hold
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (rec_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[p])
    );

    logic [2:0]  queue;
    logic [15:0] duration;

    always_ff @(posedge hold_clk[p]) begin
      queue <= rec_queue[p];
      duration <= rec_duration[p];
    end

    assign hold_queue[p] = queue;
    assign hold_duration[p] = duration;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
      end else if (rec_valid[p]) begin
        hold_valid[p] <= 1'b1;
      end else if (serve[p]) begin
        hold_valid[p] <= 1'b0;
      end
    end

    // Records are at least eight cycles apart, so a held record is always
    // written before the port's next one arrives.
    assert property (@(posedge clk) disable iff (!rst_n)
                     !rec_valid[p] || !hold_valid[p] || serve[p]);
  end

  // Take the served record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |serve;
    end
  end

  always_ff @(posedge clk) begin
    if (|serve) begin
      write_queue <= {turn, hold_queue[turn]};
      write_duration <= hold_duration[turn];
    end
  end

  // Place the record in the next slot of its queue
  assign write_slot = slot_ptr[write_queue];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      bank_write_address <= {write_queue, write_slot[2]};
      bank_write_duration <= write_duration;
      bank_write_lane <= write_slot[1:0];
    end
  end

  assign bank_write_data = {4{bank_write_duration}};
  assign bank_write_mask = 64'hFFFF << {bank_write_lane, 4'd0};

  // Advance the slot pointer with the bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ptr <= '0;
      slot_full <= '0;
    end else if (write_valid) begin
      slot_ptr[write_queue] <= write_slot + 3'd1;
      if (write_slot == 3'd7) begin
        slot_full[write_queue] <= 1'b1;
      end
    end
  end

  history_bank u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask)
  );

endmodule
