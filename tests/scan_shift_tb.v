// Scan shift check of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift at 25 MHz on every clock port, as in shift mode
  localparam real HALF = 20.0;
  localparam integer EXTRA_BITS = 64;
  localparam integer MOST_CYCLES = 16384;
  localparam integer TREE_CYCLES = 8;

  reg shift_clock = 1'b0;
  reg ideal_clock = 1'b0;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  integer chain_length [0:7];
  integer chain_parity [0:7];

  `include "scan_chains.vh"
  `include "scan_instance.vh"
  `include "scan_clocks.vh"

  // Drive the ports, and the same wave for forced clock pins
  always #(HALF) shift_clock = ~shift_clock;
  always #(HALF) ideal_clock = ~ideal_clock;

  reg sent [0:7][0:MOST_CYCLES-1];
  reg [30:0] lfsr [0:7];
  reg expected;
  reg ideal;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer flops;
  integer compared;
  integer mismatches;
  integer unknown;
  integer chain_mismatches [0:7];
  integer silent_cycles;
  integer silent_pins;
  integer pin;
  reg [ELEMENTS-1:0] missed;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    ideal = !$test$plusargs("tree_clocks");
    #1;
    longest = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
      flops = flops + chain_length[chain];
      lfsr[chain] = 31'h1234567 + 31'h0101 * chain;
      chain_mismatches[chain] = 0;
    end
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles > MOST_CYCLES) begin
      $display("check-scan: chains of %0d flip-flops are longer than the bench holds, FAIL", longest);
      $finish;
    end
    $display("scan-shift: %0d chains, %0d flip-flops, longest %0d, %0d shift cycles, %0s clocks",
             CHAINS, flops, longest, cycles, ideal ? "ideal" : "tree");

    // Check that the tree brings the shift clock to every chain element
    silent_cycles = 0;
    missed = 0;
    repeat (TREE_CYCLES) begin
      @(negedge ideal_clock);
      #(HALF / 2);
      if (clock_pins !== {ELEMENTS{1'b0}}) begin
        silent_cycles = silent_cycles + 1;
        for (pin = 0; pin < ELEMENTS; pin = pin + 1)
          if (clock_pins[pin] !== 1'b0) missed[pin] = 1'b1;
      end
      @(posedge ideal_clock);
      #(HALF / 2);
      if (clock_pins !== {ELEMENTS{1'b1}}) begin
        silent_cycles = silent_cycles + 1;
        for (pin = 0; pin < ELEMENTS; pin = pin + 1)
          if (clock_pins[pin] !== 1'b1) missed[pin] = 1'b1;
      end
    end
    silent_pins = 0;
    for (pin = 0; pin < ELEMENTS; pin = pin + 1)
      if (missed[pin]) silent_pins = silent_pins + 1;
    $display("scan-shift: %0d of %0d chain clock pins missed the shift clock in %0d of %0d half cycles",
             silent_pins, ELEMENTS, silent_cycles, 2 * TREE_CYCLES);

    // Clock every chain element from the bench
    // The cells have no delay, so a flip-flop behind a deeper clock tree or a
    // clock gate would see its neighbour's new value in the same edge. The
    // forced pins read the bench clock from here on.
    if (ideal) force_clocks;

    compared = 0;
    mismatches = 0;
    unknown = 0;
    @(negedge ideal_clock);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      // Drive the next bit after the falling edge
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      @(negedge ideal_clock);

      // Compare what each chain gives back after its length
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length[chain] - 1 && cycle - chain_length[chain] + 1 < chain_length[chain] + EXTRA_BITS) begin
          expected = sent[chain][cycle - chain_length[chain] + 1] ^ (chain_parity[chain] != 0);
          compared = compared + 1;
          if (scan_out[chain] !== expected) begin
            mismatches = mismatches + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown = unknown + 1;
            if (chain_mismatches[chain] < 3)
              $display("scan-shift: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            chain_mismatches[chain] = chain_mismatches[chain] + 1;
          end
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan-shift: chain %0d, %0d flip-flops, %0d bits compared after the chain length, %0d wrong",
               chain, chain_length[chain], chain_length[chain] + EXTRA_BITS, chain_mismatches[chain]);
    $display("check-scan: %0d chains, %0d flip-flops, %0d bits compared, %0d wrong (%0d unknown), %0d clock pins without the shift clock, %0s",
             CHAINS, flops, compared, mismatches, unknown, silent_pins,
             (mismatches == 0 && silent_pins == 0 && compared > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
