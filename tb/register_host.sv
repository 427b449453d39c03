// ============================================================================
// register_host.sv  Register-port host with handshake checks
// ============================================================================

module register_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        checking,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outcome of an access
  localparam int DONE      = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

  // Acknowledge of a register-domain access, and window of a core-domain
  // read, in clk_reg edges from raising reg_req
  localparam int REGISTER_LATENCY = 3;
  localparam int CORE_LATENCY_MIN = 6;
  localparam int CORE_LATENCY_MAX = 20;

  localparam int PLANES  = resequencer_pkg::PLANES;
  localparam int SOURCES = resequencer_pkg::SOURCES;

  int          errors;
  longint      edges;
  logic        ack_before;
  logic [31:0] rdata_before;
  logic        rdata_known;
  longint      reset_start;

  // Request and result of the access in progress
  bit          busy;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  bit          request_now;
  int          request_edges;
  logic [31:0] result_rdata;
  int          result_latency;
  int          result_outcome;

  initial begin
    errors       = 0;
    edges        = 0;
    ack_before   = 1'b0;
    rdata_before = '0;
    rdata_known  = 1'b0;
    reset_start  = -1;
    busy         = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL register edge %0d: %s", edges, text);
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // reg_rdata may change only with reg_ack. A register reset may clear it, so
  // it is not followed from the reset until the next acknowledge. The domain
  // enters reset on the second edge after the pin falls, so an acknowledge
  // is refused from the fourth edge that sees the pin low.
  always @(posedge clk_reg) begin
    edges++;
    if (!rst_reg_n) begin
      if (reset_start < 0)
        reset_start = edges;
      rdata_known = 1'b0;
      if (checking && reg_ack === 1'b1 && edges - reset_start >= 3)
        fail("reg_ack during a register reset");
    end else begin
      reset_start = -1;
    end
    if (checking && rst_reg_n) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before === 1'b1)
        fail("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && !reg_req)
        fail("reg_ack without a request");
      if (reg_ack !== 1'b1 && rdata_known && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", rdata_before, reg_rdata));
      if (reg_ack === 1'b1 && reg_write && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
    end
    if (reg_ack === 1'b1)
      rdata_known = 1'b1;
    ack_before   = reg_ack;
    rdata_before = reg_rdata;
  end

  // ==========================================================================
  // Address map
  // ==========================================================================

  function automatic bit register_domain(input logic [15:0] addr);
    return addr <= 16'h0003;
  endfunction

  function automatic bit core_domain(input logic [15:0] addr);
    if (addr == 16'h0008 || addr == 16'h0009)
      return 1'b1;
    if (addr >= 16'h0010 && addr < 16'h0010 + 16'(PLANES))
      return 1'b1;
    if (addr >= 16'h0100 && addr < 16'h0100 + 16'(SOURCES))
      return 1'b1;
    if (addr >= 16'h1000 && addr < 16'h1000 + 16'(128 * PLANES) && int'(addr[6:1]) < SOURCES)
      return 1'b1;
    return 1'b0;
  endfunction

  // Unused addresses and writes to read-only ones may be answered by either
  // domain
  function automatic void check_latency(input bit write, input logic [15:0] addr, input int latency);
    bit register_ok;
    bit core_ok;
    register_ok = latency == REGISTER_LATENCY;
    core_ok     = latency >= CORE_LATENCY_MIN && latency <= CORE_LATENCY_MAX;
    if (register_domain(addr) && !register_ok)
      fail($sformatf("access to %04h acknowledged at edge %0d, not %0d", addr, latency, REGISTER_LATENCY));
    else if (core_domain(addr) && !write && !core_ok)
      fail($sformatf("core-domain read of %04h acknowledged at edge %0d", addr, latency));
    else if (!register_ok && !core_ok)
      fail($sformatf("access to %04h acknowledged at edge %0d", addr, latency));
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================

  // 'latency' counts clk_reg edges from raising reg_req to the edge that
  // samples reg_ack, so the first edge that samples the request is 1. With
  // 'now' set the request goes up at once, else just after the next edge,
  // and the latency is checked. The host drops the request once the
  // register reset is seen, because the port abandons it.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        input bit now, input int max_edges,
                        output logic [31:0] rdata, output int latency, output int outcome);
    wait (!busy);
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_now   = now;
    request_edges = max_edges;
    busy          = 1'b1;
    wait (!busy);
    rdata   = result_rdata;
    latency = result_latency;
    outcome = result_outcome;
  endtask

  initial begin
    int waited;
    forever begin
      wait (busy);
      result_outcome = TIMED_OUT;
      result_latency = 0;
      result_rdata   = '0;
      if (!request_now)
        @(posedge clk_reg);
      #0.1;
      reg_req   = 1'b1;
      reg_write = request_write;
      reg_addr  = request_addr;
      reg_wdata = request_write ? request_wdata : $urandom;
      waited    = 0;
      while (waited < request_edges) begin
        @(posedge clk_reg);
        waited++;
        if (reg_ack === 1'b1) begin
          result_rdata   = reg_rdata;
          result_latency = waited;
          result_outcome = DONE;
          if (!request_now && checking)
            check_latency(request_write, request_addr, waited);
          break;
        end
        if (!rst_reg_n) begin
          result_outcome = ABANDONED;
          break;
        end
      end
      #0.1;
      reg_req   = 1'b0;
      reg_write = 1'b0;
      reg_addr  = 16'($urandom);
      reg_wdata = $urandom;
      busy      = 1'b0;
    end
  end

endmodule
