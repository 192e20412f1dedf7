// AXI4-Lite master, protocol monitor and register access

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] SWAP     = 12'h004;
  localparam logic [11:0] STATUS   = 12'h008;
  localparam logic [11:0] IRQ_EN   = 12'h00C;
  localparam logic [11:0] RELEASE  = 12'h010;
  localparam logic [11:0] TX_IMG0  = 12'h014;
  localparam logic [11:0] TX_IMG1  = 12'h018;
  localparam logic [11:0] RX_IMG0  = 12'h01C;
  localparam logic [11:0] RX_IMG1  = 12'h020;
  localparam logic [11:0] DELAY0   = 12'h024;
  localparam logic [11:0] PENDING  = 12'h034;
  localparam logic [11:0] SUBBAND  = 12'h038;
  localparam logic [11:0] BLKLEN   = 12'h03C;
  localparam logic [11:0] LAGBASE  = 12'h040;
  localparam logic [11:0] BLKINFO  = 12'h044;
  localparam logic [11:0] CONFIG   = 12'h048;
  localparam logic [11:0] COEF     = 12'h400;
  localparam logic [11:0] READBACK = 12'h800;

  localparam int REG_TIMEOUT   = 16;
  localparam int STATS_TIMEOUT = 150;

  // AXI cycles from the address handshake of a statistics read to RVALID
  localparam int STATS_READ_CYCLES = 5;

  // reset bookkeeping, in AXI cycles of the input edge (-1 while high)
  int  axi_reset_since;
  int  core_reset_since;
  int  axi_reset_released;
  int  core_reset_released;
  bit  judge_axi;
  int  irq_expect;
  int  bready_delay;
  int  rready_delay;

  task automatic axi_idle_inputs();
    s_axi_awaddr  = '0;
    s_axi_awvalid = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
    axi_reset_since     = -1;
    core_reset_since    = -1;
    axi_reset_released  = 0;
    core_reset_released = 0;
    judge_axi           = 0;
    irq_expect          = -1;
    bready_delay        = 0;
    rready_delay        = 0;
  endtask

  function automatic bit axi_in_reset(int settle);
    return axi_reset_since >= 0 && axi_cycle - axi_reset_since >= settle;
  endfunction

  function automatic bit core_in_reset(int settle);
    return core_reset_since >= 0 && axi_cycle - core_reset_since >= settle;
  endfunction

  // Protocol monitor
  int          writes_open;
  int          reads_open;
  bit          last_bvalid;
  bit          last_bready;
  logic [1:0]  last_bresp;
  bit          last_rvalid;
  bit          last_rready;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  bit          last_awready;
  bit          last_arready;
  int          axi_reset_seen;
  int          read_taken_cycle = -1;
  logic [11:0] read_taken_addr;
  int          stats_reads;
  int          stats_read_slowest;

  always @(axi_observe_point) begin
    if (judge_axi) begin
      bit axi_reset_now;
      axi_reset_now = axi_reset_since >= 0;

      // response channels are quiet while no response is valid
      if (!s_axi_bvalid && s_axi_bresp !== 2'b00) fail($sformatf("bresp %0d while bvalid is low", s_axi_bresp));
      if (!s_axi_rvalid && s_axi_rresp !== 2'b00) fail($sformatf("rresp %0d while rvalid is low", s_axi_rresp));
      if (!s_axi_rvalid && s_axi_rdata !== 32'h0) fail($sformatf("rdata %h while rvalid is low", s_axi_rdata));
      if (s_axi_bvalid && !(s_axi_bresp inside {2'b00, 2'b10})) fail($sformatf("bresp %0d", s_axi_bresp));
      if (s_axi_rvalid && !(s_axi_rresp inside {2'b00, 2'b10})) fail($sformatf("rresp %0d", s_axi_rresp));
      if (s_axi_rvalid && s_axi_rresp == 2'b10 && s_axi_rdata !== 32'h0) fail($sformatf("SLVERR read returns %h", s_axi_rdata));

      // READY rules
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      // The master drops its valids when it asserts the bus reset, as AXI asks,
      // while a READY raised in the cycle before shows until the reset acts.
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid) && !axi_reset_now) fail("awready without both write valids");
      if (s_axi_arready && !s_axi_arvalid && !axi_reset_now) fail("arready without arvalid");
      if (s_axi_arready && s_axi_awvalid && s_axi_wvalid) fail("read accepted while a write pair is valid");
      if (s_axi_arready && s_axi_awready) fail("read and write accepted together");
      if ((s_axi_awready || s_axi_arready) && (last_awready || last_arready) && !axi_reset_now)
        fail("READY high in two cycles in a row");
      if ((s_axi_awready || s_axi_arready) && (s_axi_bvalid || s_axi_rvalid)) fail("READY while a response is pending");
      if (core_in_reset(3) && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("READY high while the core is in reset");
      if (axi_in_reset(3) && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("READY high during the AXI reset");
      if (axi_in_reset(3) && (s_axi_bvalid || s_axi_rvalid)) fail("response valid during the AXI reset");

      // interrupt
      if ((axi_in_reset(3) || core_in_reset(5)) && irq !== 1'b0) fail("irq high during a reset");
      if (irq_expect >= 0 && irq !== irq_expect[0]) fail($sformatf("irq is %b, expected %0d", irq, irq_expect));

      // responses hold until taken, unless the bus was reset meanwhile
      if (axi_reset_seen == 0) begin
        if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp)) fail("write response changed before it was taken");
        if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
          fail("read response changed before it was taken");
      end

      // statistics read time, from the edge that takes the address to the edge that raises RVALID
      if (axi_reset_now) begin
        read_taken_cycle = -1;
      end else if (s_axi_rvalid && !last_rvalid && read_taken_cycle >= 0) begin
        int cycles;
        cycles = axi_cycle - read_taken_cycle - 1;
        if (read_taken_addr >= READBACK) begin
          stats_reads++;
          if (cycles > stats_read_slowest) stats_read_slowest = cycles;
          if (cycles > STATS_READ_CYCLES)
            fail($sformatf("statistics read %h: RVALID %0d AXI cycles after the address handshake, above %0d", read_taken_addr, cycles, STATS_READ_CYCLES));
        end
        read_taken_cycle = -1;
      end
      if (!axi_reset_now && s_axi_arvalid && s_axi_arready) begin
        read_taken_cycle = axi_cycle;
        read_taken_addr  = s_axi_araddr;
      end

      // one response for each accepted request
      if (axi_reset_now) begin
        writes_open = 0;
        reads_open  = 0;
      end else begin
        if (s_axi_bvalid && !last_bvalid && writes_open == 0) fail("write response without a request");
        if (s_axi_rvalid && !last_rvalid && reads_open == 0) fail("read response without a request");
        if (s_axi_awvalid && s_axi_awready) writes_open++;
        if (s_axi_arvalid && s_axi_arready) reads_open++;
        if (s_axi_bvalid && s_axi_bready) writes_open--;
        if (s_axi_rvalid && s_axi_rready) reads_open--;
        if (writes_open + reads_open > 1) fail("more than one transaction open");
      end
    end
    axi_reset_seen = (axi_reset_since >= 0) ? 1 : 0;
    last_bvalid  = s_axi_bvalid;
    last_bready  = s_axi_bready;
    last_bresp   = s_axi_bresp;
    last_rvalid  = s_axi_rvalid;
    last_rready  = s_axi_rready;
    last_rresp   = s_axi_rresp;
    last_rdata   = s_axi_rdata;
    last_awready = s_axi_awready;
    last_arready = s_axi_arready;
  end

  // Master. One process performs every bus phase, so that the many call sites
  // stay small after Verilator has inlined them.
  localparam int JOB_WRITE_REQUEST  = 0;
  localparam int JOB_READ_REQUEST   = 1;
  localparam int JOB_WRITE_RESPONSE = 2;
  localparam int JOB_READ_RESPONSE  = 3;

  event        job_start;
  event        job_done;
  int          job_kind;
  logic [11:0] job_addr;
  logic [31:0] job_wdata;
  logic [3:0]  job_strb;
  int          job_timeout;
  bit          job_ok;
  int          job_resp;
  logic [31:0] job_rdata;

  initial begin
    forever begin
      int waited;
      @(job_start);
      waited   = 0;
      job_ok   = 0;
      job_resp = -1;
      job_rdata = '0;
      case (job_kind)
        JOB_WRITE_REQUEST, JOB_READ_REQUEST: begin
          @(axi_drive_point);
          if (job_kind == JOB_WRITE_REQUEST) begin
            s_axi_awaddr  = job_addr;
            s_axi_wdata   = job_wdata;
            s_axi_wstrb   = job_strb;
            s_axi_awvalid = 1;
            s_axi_wvalid  = 1;
          end else begin
            s_axi_araddr  = job_addr;
            s_axi_arvalid = 1;
          end
          forever begin
            @(axi_observe_point);
            if (job_kind == JOB_WRITE_REQUEST ? (s_axi_awready && s_axi_wready) : s_axi_arready) begin
              job_ok = 1;
              break;
            end
            if (++waited >= job_timeout) break;
          end
          @(axi_drive_point);
          s_axi_awvalid = 0;
          s_axi_wvalid  = 0;
          s_axi_arvalid = 0;
          s_axi_awaddr  = 12'(rng_next());
          s_axi_wdata   = rng_next();
          s_axi_wstrb   = 4'(rng_next());
          s_axi_araddr  = 12'(rng_next());
        end
        default: begin
          repeat (job_kind == JOB_WRITE_RESPONSE ? bready_delay : rready_delay) begin
            @(axi_observe_point);
            @(axi_drive_point);
          end
          if (job_kind == JOB_WRITE_RESPONSE) s_axi_bready = 1;
          else s_axi_rready = 1;
          forever begin
            @(axi_observe_point);
            if (job_kind == JOB_WRITE_RESPONSE ? s_axi_bvalid : s_axi_rvalid) begin
              job_resp  = (job_kind == JOB_WRITE_RESPONSE) ? s_axi_bresp : s_axi_rresp;
              job_rdata = s_axi_rdata;
              job_ok    = 1;
              break;
            end
            if (++waited >= job_timeout) break;
          end
          @(axi_drive_point);
          s_axi_bready = 0;
          s_axi_rready = 0;
        end
      endcase
      ->job_done;
    end
  end

  task automatic axi_job(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int timeout);
    job_kind    = kind;
    job_addr    = addr;
    job_wdata   = data;
    job_strb    = strb;
    job_timeout = timeout;
    ->job_start;
    @(job_done);
  endtask

  // request phase: returns at the drive point after the slave took it
  task automatic axi_write_request(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int timeout, output bit taken);
    axi_job(JOB_WRITE_REQUEST, addr, data, strb, timeout);
    taken = job_ok;
  endtask

  task automatic axi_read_request(logic [11:0] addr, int timeout, output bit taken);
    axi_job(JOB_READ_REQUEST, addr, '0, '0, timeout);
    taken = job_ok;
  endtask

  // response phase, called at a drive point just after the request
  task automatic axi_write_response(int timeout, output int resp, output bit answered);
    axi_job(JOB_WRITE_RESPONSE, '0, '0, '0, timeout);
    resp = job_resp;
    answered = job_ok;
  endtask

  task automatic axi_read_response(int timeout, output logic [31:0] data, output int resp, output bit answered);
    axi_job(JOB_READ_RESPONSE, '0, '0, '0, timeout);
    resp = job_resp;
    data = job_rdata;
    answered = job_ok;
  endtask

  function automatic int access_timeout(logic [11:0] addr);
    return (addr >= READBACK) ? STATS_TIMEOUT : REG_TIMEOUT;
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output int resp);
    axi_job(JOB_WRITE_REQUEST, addr, data, strb, 8);
    resp = -1;
    if (!job_ok) begin
      fail($sformatf("write %h not accepted", addr));
      return;
    end
    axi_job(JOB_WRITE_RESPONSE, '0, '0, '0, access_timeout(addr));
    resp = job_resp;
    if (!job_ok) fail($sformatf("write %h not answered", addr));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output int resp);
    axi_job(JOB_READ_REQUEST, addr, '0, '0, 8);
    resp = -1;
    data = '0;
    if (!job_ok) begin
      fail($sformatf("read %h not accepted", addr));
      return;
    end
    axi_job(JOB_READ_RESPONSE, '0, '0, '0, access_timeout(addr));
    resp = job_resp;
    data = job_rdata;
    if (!job_ok) fail($sformatf("read %h not answered", addr));
  endtask

  // Register access against the model
  function automatic string resp_name(int resp);
    return (resp == RESP_OKAY) ? "OKAY" : (resp == RESP_SLVERR) ? "SLVERR" : $sformatf("%0d", resp);
  endfunction

  // Register accesses run in one process for the same reason as the master
  localparam int REG_WRITE  = 0;
  localparam int REG_READ   = 1;
  localparam int REG_EXPECT = 2;

  event        reg_start;
  event        reg_done;
  int          reg_kind;
  logic [11:0] reg_addr;
  logic [31:0] reg_data;
  logic [3:0]  reg_strb;
  int          reg_resp_expected;
  bit          reg_compare;
  logic [31:0] reg_result;

  initial begin
    forever begin
      int          resp;
      int          model_resp;
      logic [31:0] data;
      logic [31:0] expected;
      bit          known;
      @(reg_start);
      if (reg_kind == REG_WRITE) begin
        axi_write(reg_addr, reg_data, reg_strb, resp);
        model_resp = model.write(reg_addr, reg_data, reg_strb, frame_next());
        if (reg_resp_expected != -2 && model_resp != reg_resp_expected)
          fail($sformatf("model answers write %h = %h with %s, the test expects %s", reg_addr, reg_data,
                         resp_name(model_resp), resp_name(reg_resp_expected)));
        if (model_resp != RESP_UNKNOWN && resp != model_resp)
          fail($sformatf("write %h = %h (strobes %b): %s, expected %s", reg_addr, reg_data, reg_strb, resp_name(resp), resp_name(model_resp)));
      end else begin
        axi_read(reg_addr, data, resp);
        reg_result = data;
        if (reg_kind == REG_EXPECT) begin
          if (resp != reg_resp_expected) fail($sformatf("read %h: %s, expected %s", reg_addr, resp_name(resp), resp_name(reg_resp_expected)));
          if (data !== reg_data) fail($sformatf("read %h: %h, expected %h", reg_addr, data, reg_data));
        end else begin
          model_resp = model.read(reg_addr, expected, known);
          if (reg_compare) begin
            if (model_resp != RESP_UNKNOWN && resp != model_resp)
              fail($sformatf("read %h: %s, expected %s", reg_addr, resp_name(resp), resp_name(model_resp)));
            if (known && data !== expected) fail($sformatf("read %h: %h, expected %h", reg_addr, data, expected));
          end
        end
      end
      ->reg_done;
    end
  end

  task automatic reg_job(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int resp_expected, bit compare);
    reg_kind          = kind;
    reg_addr          = addr;
    reg_data          = data;
    reg_strb          = strb;
    reg_resp_expected = resp_expected;
    reg_compare       = compare;
    ->reg_start;
    @(reg_done);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int expect_resp = -2);
    reg_job(REG_WRITE, addr, data, strb, expect_resp, 1);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit check = 1);
    reg_job(REG_READ, addr, '0, '0, 0, check);
    data = reg_result;
  endtask

  task automatic reg_check(logic [11:0] addr);
    reg_job(REG_READ, addr, '0, '0, 0, 1);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, int expect_resp = RESP_OKAY);
    reg_job(REG_EXPECT, addr, expected, '0, expect_resp, 1);
  endtask

  // irq follows status and enables within three AXI cycles
  task automatic check_irq();
    axi_wait(3);
    @(axi_observe_point);
    if (irq !== model.irq()) fail($sformatf("irq is %b, expected %b (status %h, enables %h)", irq, model.irq(), model.status, model.irq_en));
  endtask

  // Resets of the bus and the core, applied at AXI drive points
  task automatic assert_axi_reset();
    @(axi_drive_point);
    rst_axi_n = 0;
    axi_reset_since = axi_cycle;
  endtask

  task automatic release_axi_reset();
    @(axi_drive_point);
    rst_axi_n = 1;
    axi_reset_since = -1;
    axi_reset_released = axi_cycle;
  endtask

  task automatic assert_core_reset();
    @(axi_drive_point);
    rst_core_n = 0;
    core_reset_since = axi_cycle;
  endtask

  task automatic release_core_reset();
    @(axi_drive_point);
    rst_core_n = 1;
    core_reset_since = -1;
    core_reset_released = axi_cycle;
  endtask
