// Free cell store of one port

module free_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Allocation
  output logic       alloc_valid,
  output logic [7:0] alloc_cell,
  input  logic       alloc_take,

  // Freed cells, the engine first
  input  logic       reclaim_free_valid,
  input  logic [7:0] reclaim_free_cell,
  output logic       reclaim_free_grant,
  output logic       engine_free_ready,
  input  logic       engine_free_valid,
  input  logic [7:0] engine_free_cell,

  // Free chain in the link bank
  input  logic       write_busy,
  output logic       push_valid,
  output logic [7:0] push_cell,
  output logic [7:0] push_next,
  output logic       pop_request,
  output logic [7:0] pop_cell,
  input  logic       pop_return,
  input  logic [7:0] pop_next,

  output logic [8:0] free_cells
);

  logic [7:0] recycle [8];
  logic [2:0] recycle_write_ptr;
  logic [2:0] recycle_read_ptr;
  logic [3:0] recycle_count;
  logic       recycle_empty;
  logic       recycle_full;
  logic       recycle_pop;
  logic       recycle_push;
  logic       recycle_clk;

  logic [8:0] fill_count;
  logic       fill_done;

  logic       spare_valid;
  logic [7:0] spare_cell;
  logic       take_spare;

  logic [7:0] chain_head;
  logic [8:0] chain_count;

  logic [7:0] push_fifo [4];
  logic [1:0] push_write_ptr;
  logic [1:0] push_read_ptr;
  logic [2:0] push_count;
  logic       push_pending;
  logic       push_full;
  logic       push_enter;
  logic       push_clk;

  logic       free_ready;
  logic       reclaim_room;
  logic       free_valid;
  logic [7:0] free_cell;

  // Choose the allocation source
  assign recycle_empty = (recycle_count == 4'd0);
  assign recycle_full = recycle_count[3];
  assign fill_done = fill_count[8];
  assign alloc_valid = !recycle_empty || !fill_done || spare_valid;

  always_comb begin
    if (!recycle_empty) begin
      alloc_cell = recycle[recycle_read_ptr];
    end else if (!fill_done) begin
      alloc_cell = fill_count[7:0];
    end else begin
      alloc_cell = spare_cell;
    end
  end

  assign recycle_pop = alloc_take && !recycle_empty;
  assign take_spare = alloc_take && recycle_empty && fill_done;

  // Merge the two free requests
  assign push_pending = (push_count != 3'd0);
  assign push_full = push_count[2];
  assign push_valid = push_pending && !write_busy && !pop_return;
  assign free_ready = !recycle_full || !push_full || push_valid;
  assign engine_free_ready = free_ready;

  // Free a walked cell only in a cycle without an engine free, and only while
  // three places stay open once this cycle's allocation and chain push have
  // left. The engine frees at most every second cycle at its data read, so
  // the places kept back let it free each cell when read.
  assign reclaim_room = ({1'b0, recycle_count} + {2'd0, push_count})
                        <= (5'd9 + {4'd0, recycle_pop} + {4'd0, push_valid});
  assign reclaim_free_grant = reclaim_free_valid && free_ready && reclaim_room && !engine_free_valid;
  assign free_valid = reclaim_free_grant || engine_free_valid;
  assign free_cell = engine_free_valid ? engine_free_cell : reclaim_free_cell;

  // Send a freed cell to the chain only when the FIFO stays full
  assign recycle_push = free_valid && (!recycle_full || recycle_pop);

  clock_gate u_recycle_gate (
    .clk        (clk),
    .enable     (recycle_push),
    .test_enable(scan_en),
    .gated_clk  (recycle_clk)
  );

  always_ff @(posedge recycle_clk) begin
    recycle[recycle_write_ptr] <= free_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recycle_write_ptr <= 3'd0;
      recycle_read_ptr <= 3'd0;
      recycle_count <= 4'd0;
    end else begin
      if (recycle_push) begin
        recycle_write_ptr <= recycle_write_ptr + 3'd1;
      end
      if (recycle_pop) begin
        recycle_read_ptr <= recycle_read_ptr + 3'd1;
      end
      recycle_count <= recycle_count + {3'd0, recycle_push} - {3'd0, recycle_pop};
    end
  end

  // Hand out never-used cells after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 9'd0;
    end else if (alloc_take && recycle_empty && !fill_done) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // Queue chain pushes for the free write slots. Link commands take up to
  // every second slot while a reclaim frees a cell every second cycle, so
  // the queue absorbs the phase between the two.
  assign push_enter = free_valid && !recycle_push;

  clock_gate u_push_gate (
    .clk        (clk),
    .enable     (push_enter),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_fifo[push_write_ptr] <= free_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_write_ptr <= 2'd0;
      push_read_ptr <= 2'd0;
      push_count <= 3'd0;
    end else begin
      if (push_enter) begin
        push_write_ptr <= push_write_ptr + 2'd1;
      end
      if (push_valid) begin
        push_read_ptr <= push_read_ptr + 2'd1;
      end
      push_count <= push_count + {2'd0, push_enter} - {2'd0, push_valid};
    end
  end

  assign push_cell = push_fifo[push_read_ptr];
  assign push_next = chain_head;

  // Prefetch the top of the chain into the spare register.
  // A push and a pop never overlap: the pop is issued only with no push
  // pending, and a push waits while the popped entry is returning, because
  // either order would link the chain through the wrong head.
  assign pop_request = !spare_valid && (chain_count != 9'd0) && !pop_return && !push_pending;
  assign pop_cell = chain_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      chain_count <= 9'd0;
    end else begin
      if (pop_return) begin
        spare_valid <= 1'b1;
        chain_count <= chain_count - 9'd1;
      end else begin
        if (take_spare) begin
          spare_valid <= 1'b0;
        end
        if (push_valid) begin
          chain_count <= chain_count + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_return) begin
      spare_cell <= chain_head;
      chain_head <= pop_next;
    end else if (push_valid) begin
      chain_head <= push_cell;
    end
  end

  // Count every free cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 9'd256;
    end else begin
      free_cells <= free_cells + {8'd0, free_valid} - {8'd0, alloc_take};
    end
  end

  // Check the handshakes and counts
  assert property (@(posedge clk) disable iff (!rst_n) !engine_free_valid || engine_free_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !alloc_take || alloc_valid);
  assert property (@(posedge clk) disable iff (!rst_n) free_cells <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) !(pop_return && take_spare));

endmodule
