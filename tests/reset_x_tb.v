// Reset X check of the sic netlist

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 8.695 / 2.0;
  localparam real CONV_HALF = 16.276 / 2.0;

  // Cycles of clk_core after a release before outputs are sampled, then
  // cycles sampled. The flush handshake alone can take 16 converter cycles.
  localparam integer SETTLE_CYCLES = 96;
  localparam integer SAMPLE_CYCLES = 64;
  localparam integer CONTROLS = 11;

  reg clk_core = 1'b0;
  reg clk_axi = 1'b0;
  reg clk_conv = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_axi_n = 1'b1;
  reg rst_conv_n = 1'b1;

  wire        cv_out_valid;
  wire [15:0] cv_out_i;
  wire [15:0] cv_out_q;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        irq;
  wire [7:0]  scan_out;

  sic dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_conv      (clk_conv),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_conv_n    (rst_conv_n),
    .cv_tx_valid   (1'b0),
    .cv_tx_i       (14'd0),
    .cv_tx_q       (14'd0),
    .cv_rx_valid   (1'b0),
    .cv_rx_i       (16'd0),
    .cv_rx_q       (16'd0),
    .cv_out_valid  (cv_out_valid),
    .cv_out_i      (cv_out_i),
    .cv_out_q      (cv_out_q),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // clk_axi toggles on every rising edge of clk_core, so its rising edges
  // coincide with every other core edge.
  always begin
    #(CORE_HALF) clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #(CORE_HALF) clk_core = 1'b0;
  end

  always #(CONV_HALF) clk_conv = ~clk_conv;

  // Control outputs by name
  function [8*16-1:0] output_name(input integer index);
    case (index)
      0: output_name = "cv_out_valid";
      1: output_name = "s_axi_awready";
      2: output_name = "s_axi_wready";
      3: output_name = "s_axi_arready";
      4: output_name = "s_axi_bvalid";
      5: output_name = "s_axi_rvalid";
      6: output_name = "s_axi_bresp[0]";
      7: output_name = "s_axi_bresp[1]";
      8: output_name = "s_axi_rresp[0]";
      9: output_name = "s_axi_rresp[1]";
      10: output_name = "irq";
      default: output_name = "?";
    endcase
  endfunction

  wire [CONTROLS-1:0] controls = {irq, s_axi_rresp, s_axi_bresp, s_axi_rvalid, s_axi_bvalid,
                                 s_axi_arready, s_axi_wready, s_axi_awready, cv_out_valid};

  // Hold one reset low for a number of rising edges of its own clock
  task hold_reset(input integer which, input integer cycles);
    integer edge_count;
    begin
      case (which)
        0: begin
          @(negedge clk_core) rst_core_n = 1'b0;
          for (edge_count = 0; edge_count < cycles; edge_count = edge_count + 1) @(posedge clk_core);
          @(negedge clk_core) rst_core_n = 1'b1;
        end
        1: begin
          @(negedge clk_axi) rst_axi_n = 1'b0;
          for (edge_count = 0; edge_count < cycles; edge_count = edge_count + 1) @(posedge clk_axi);
          @(negedge clk_axi) rst_axi_n = 1'b1;
        end
        2: begin
          @(negedge clk_conv) rst_conv_n = 1'b0;
          for (edge_count = 0; edge_count < cycles; edge_count = edge_count + 1) @(posedge clk_conv);
          @(negedge clk_conv) rst_conv_n = 1'b1;
        end
      endcase
    end
  endtask

  function [7:0] first_character(input [8*256-1:0] text);
    integer position;
    begin
      first_character = 0;
      for (position = 255; position >= 0; position = position - 1)
        if (first_character == 0 && text[8*position +: 8] != 0 && text[8*position +: 8] != " "
            && text[8*position +: 8] != 8'h09)
          first_character = text[8*position +: 8];
    end
  endfunction

  function integer reset_index(input [8*16-1:0] name);
    case (name)
      "rst_core_n": reset_index = 0;
      "rst_axi_n": reset_index = 1;
      "rst_conv_n": reset_index = 2;
      default: reset_index = -1;
    endcase
  endfunction

  integer schedule;
  integer hold_cycles;
  integer steps;
  integer bad_samples;
  integer step_bad;
  integer first_bad [0:CONTROLS-1];
  integer words;
  integer index;
  integer cycle;
  integer line_number;
  reg [8*256-1:0] file_name;
  reg [8*256-1:0] line;
  reg [8*16-1:0] word [0:3];
  reg [2:0] applied;

  initial begin
    if (!$value$plusargs("schedule=%s", file_name)) begin
      $display("reset-x: ERROR no +schedule=FILE given");
      $display("check-reset-x: no schedule, FAIL");
      $finish;
    end
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 4;
    $timeformat(-9, 1, " ns", 12);
    schedule = $fopen(file_name, "r");
    if (schedule == 0) begin
      $display("reset-x: ERROR cannot open %0s", file_name);
      $display("check-reset-x: no schedule, FAIL");
      $finish;
    end
    $display("reset-x: schedule %0s, each reset held low %0d cycles of its clock", file_name, hold_cycles);

    steps = 0;
    bad_samples = 0;
    line_number = 0;
    repeat (4) @(posedge clk_core);

    while (!$feof(schedule)) begin
      line = 0;
      if ($fgets(line, schedule) == 0) line = 0;
      line_number = line_number + 1;
      word[0] = 0;
      word[1] = 0;
      word[2] = 0;
      word[3] = 0;
      words = $sscanf(line, "%s %s %s %s", word[0], word[1], word[2], word[3]);
      if (words > 0 && first_character(line) != "#") begin
        // Find the resets of this step
        applied = 3'b000;
        for (index = 0; index < words; index = index + 1) begin
          if (reset_index(word[index]) < 0 || words > 3) begin
            $display("reset-x: ERROR line %0d of the schedule: %0s", line_number, line);
            $display("check-reset-x: unreadable schedule, FAIL");
            $finish;
          end
          applied[reset_index(word[index])] = 1'b1;
        end

        // Apply them together and release
        steps = steps + 1;
        $display("reset-x: step %0d at %0t, holding %0s%0s%0s", steps, $realtime,
                 applied[0] ? "rst_core_n " : "", applied[1] ? "rst_axi_n " : "",
                 applied[2] ? "rst_conv_n" : "");
        fork
          if (applied[0]) hold_reset(0, hold_cycles);
          if (applied[1]) hold_reset(1, hold_cycles);
          if (applied[2]) hold_reset(2, hold_cycles);
        join
        repeat (SETTLE_CYCLES) @(posedge clk_core);

        // Sample the control outputs between edges
        step_bad = 0;
        for (index = 0; index < CONTROLS; index = index + 1) first_bad[index] = 0;
        for (cycle = 0; cycle < SAMPLE_CYCLES; cycle = cycle + 1) begin
          @(negedge clk_core);
          for (index = 0; index < CONTROLS; index = index + 1) begin
            if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
              step_bad = step_bad + 1;
              if (first_bad[index] == 0) begin
                first_bad[index] = 1;
                $display("reset-x: step %0d, %0s is %b at %0t", steps,
                         output_name(index), controls[index], $realtime);
              end
            end
          end
        end
        bad_samples = bad_samples + step_bad;
        $display("reset-x: step %0d, %0d X or Z samples over %0d cycles on %0d control outputs",
                 steps, step_bad, SAMPLE_CYCLES, CONTROLS);
      end
    end
    $fclose(schedule);

    if (steps == 0) begin
      $display("check-reset-x: the schedule has no step, FAIL");
    end else begin
      $display("check-reset-x: %0d reset steps, %0d X or Z samples on %0d control outputs, %0s",
               steps, bad_samples, CONTROLS, bad_samples == 0 ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule
