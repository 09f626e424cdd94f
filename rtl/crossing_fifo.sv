// Clock crossing FIFO

module crossing_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 134
) (
  input  logic             scan_en,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_open,

  // Read side, from the read register
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  // Pointers run through 2 x DEPTH Gray codes, the middle ones of a
  // reflected code, so that the wrap also changes a single bit.
  localparam int STATES = 2 * DEPTH;
  localparam int PTR_WIDTH = $clog2(STATES);
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = ((1 << PTR_WIDTH) - STATES) / 2;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

  function automatic logic [PTR_WIDTH-1:0] gray_code(input logic lap, input logic [ADDR_WIDTH-1:0] addr);
    logic [PTR_WIDTH-1:0] count;
    count = PTR_WIDTH'(addr) + PTR_WIDTH'(OFFSET);
    if (lap) begin
      count = count + PTR_WIDTH'(DEPTH);
    end
    return count ^ (count >> 1);
  endfunction

  logic [WIDTH-1:0]      entry [DEPTH];

  logic [ADDR_WIDTH-1:0] wr_addr;
  logic                  wr_lap;
  logic [PTR_WIDTH-1:0]  wr_gray;
  logic [PTR_WIDTH-1:0]  wr_gray_sync;
  logic                  write;
  logic [ADDR_WIDTH-1:0] wr_addr_next;
  logic                  wr_lap_next;

  logic [ADDR_WIDTH-1:0] rd_addr;
  logic                  rd_lap;
  logic [PTR_WIDTH-1:0]  rd_gray;
  logic [PTR_WIDTH-1:0]  rd_gray_sync;
  logic                  rd_load;
  logic [ADDR_WIDTH-1:0] rd_addr_next;
  logic                  rd_lap_next;
  logic                  rd_data_clk;
  logic [WIDTH-1:0]      read_word;

  // Open from the first write-side cycle after reset, so that no write
  // goes into a FIFO held in reset
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
    end else begin
      wr_open <= 1'b1;
    end
  end

  // Full when the read pointer is one lap behind
  assign wr_ready = wr_open && rd_gray_sync != gray_code(!wr_lap, wr_addr);
  assign write = wr_valid && wr_ready;

  // Advance the write pointer
  always_comb begin
    wr_addr_next = wr_addr + 1'b1;
    wr_lap_next = wr_lap;
    if (wr_addr == LAST_ADDR) begin
      wr_addr_next = '0;
      wr_lap_next = !wr_lap;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_addr <= '0;
      wr_lap <= 1'b0;
      wr_gray <= gray_code(1'b0, '0);
    end else if (write) begin
      wr_addr <= wr_addr_next;
      wr_lap <= wr_lap_next;
      wr_gray <= gray_code(wr_lap_next, wr_addr_next);
    end
  end

  // Write the entries through their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && wr_addr == ADDR_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // Synchronize the pointers
  sync_2ff #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  sync_2ff #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  // Load the read register when an entry is visible
  assign rd_load = wr_gray_sync != rd_gray && (!rd_valid || rd_ready);

  always_comb begin
    rd_addr_next = rd_addr + 1'b1;
    rd_lap_next = rd_lap;
    if (rd_addr == LAST_ADDR) begin
      rd_addr_next = '0;
      rd_lap_next = !rd_lap;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_addr <= '0;
      rd_lap <= 1'b0;
      rd_gray <= gray_code(1'b0, '0);
      rd_valid <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_addr <= rd_addr_next;
        rd_lap <= rd_lap_next;
        rd_gray <= gray_code(rd_lap_next, rd_addr_next);
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  clock_gate u_rd_data_gate (
    .clk         (rd_clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  // Select the entry with an AND-OR. A plain index would leave the unused
  // addresses of a depth that is not a power of two undefined.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | (entry[i] & {WIDTH{rd_addr == ADDR_WIDTH'(i)}});
    end
  end

  always_ff @(posedge rd_data_clk) begin
    rd_data <= read_word;
  end

  // Check each pointer that feeds a synchronizer changes one bit at a time.
  // The copy on the far side can move two codes in one of its own cycles
  // when the source clock is faster, so the check sits at the source.
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) $countones(wr_gray ^ $past(wr_gray)) <= 1);
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
