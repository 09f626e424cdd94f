// Pipeline chain and host receive register unit bench

`timescale 1ns/1ps

module pipe_stage_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] in_data;
  logic [3:1][7:0] out_data;

  logic in_valid;
  logic [127:0] beat_data;
  logic beat_sop;
  logic beat_eop;
  logic [15:0] beat_bv;
  logic beat_err;
  logic out_valid;
  logic [127:0] out_beat_data;
  logic out_sop;
  logic out_eop;
  logic [15:0] out_bv;
  logic out_err;

  int errors = 0;
  logic [7:0] sent [$];

  always #0.588 clk = ~clk;

  for (genvar s = 1; s <= 3; s++) begin : g_chain
    pipe_stage #(
      .WIDTH  (8),
      .STAGES (s)
    ) u_chain (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_data  (in_data),
      .out_data (out_data[s])
    );
  end

  host_rx_register u_host_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (beat_data),
    .in_sop    (beat_sop),
    .in_eop    (beat_eop),
    .in_bv     (beat_bv),
    .in_err    (beat_err),
    .out_valid (out_valid),
    .out_data  (out_beat_data),
    .out_sop   (out_sop),
    .out_eop   (out_eop),
    .out_bv    (out_bv),
    .out_err   (out_err)
  );

  task automatic check(input logic condition, input string label);
    if (!condition) begin
      $display("FAIL %s", label);
      errors++;
    end
  endtask

  initial begin
    in_data = 8'hAA;
    in_valid = 1'b1;
    beat_data = '1;
    beat_sop = 1'b1;
    beat_eop = 1'b1;
    beat_bv = '1;
    beat_err = 1'b1;
    repeat (4) @(negedge clk);
    check(out_data == '0, "chains cleared by reset");
    check(!out_valid && !out_sop && !out_eop && out_bv == 0 && !out_err, "receive register cleared by reset");
    rst_n = 1'b1;
    in_valid = 1'b0;

    // Each chain delays by its stage count
    $display("phase 1: chain latency");
    for (int i = 0; i < 40; i++) begin
      in_data = 8'($urandom);
      sent.push_front(in_data);
      @(negedge clk);
      for (int s = 1; s <= 3; s++) begin
        if (sent.size() >= s) begin
          check(out_data[s] == sent[s - 1], $sformatf("chain %0d cycle %0d", s, i));
        end
      end
    end

    // A beat appears one cycle later and holds while idle
    $display("phase 2: receive register");
    for (int i = 0; i < 40; i++) begin
      in_valid = 1'($urandom);
      beat_data = {$urandom, $urandom, $urandom, $urandom};
      beat_sop = 1'($urandom);
      beat_eop = 1'($urandom);
      beat_bv = 16'($urandom);
      beat_err = 1'($urandom);
      @(negedge clk);
      check(out_valid == in_valid, $sformatf("valid cycle %0d", i));
      if (in_valid) begin
        check(out_beat_data == beat_data && out_sop == beat_sop && out_eop == beat_eop
              && out_bv == beat_bv && out_err == beat_err, $sformatf("beat cycle %0d", i));
      end
    end

    if (errors == 0) begin
      $display("PASS pipe_stage");
    end else begin
      $display("FAIL pipe_stage: %0d errors", errors);
    end
    $finish;
  end

endmodule
