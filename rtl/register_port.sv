// ============================================================================
// register_port.sv  Host register port and settings registers
// ============================================================================

module register_port
  import resequencer_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  // Host
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // Settings
  output logic [PLANES-1:0] plane_enable,
  output logic [15:0]       plane_timeout,
  output logic [7:0]        reseq_timeout,
  output logic [7:0]        credit_limit,
  output logic              settings_written,

  // Core-domain reads
  input  logic              core_read_ready,
  output logic              core_read_start,
  input  logic              core_read_done,
  input  logic [31:0]       core_read_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [15:0] ADDR_PLANE_ENABLE  = 16'h0000;
  localparam logic [15:0] ADDR_PLANE_TIMEOUT = 16'h0001;
  localparam logic [15:0] ADDR_RESEQ_TIMEOUT = 16'h0002;
  localparam logic [15:0] ADDR_CREDIT_LIMIT  = 16'h0003;
  localparam logic [15:0] ADDR_PLANE_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT    = 16'h0010;
  localparam logic [15:0] ADDR_LOSS_COUNT    = 16'h0100;
  localparam logic [15:0] ADDR_DESCRIPTOR    = 16'h1000;

  logic hit_plane_enable;
  logic hit_plane_timeout;
  logic hit_reseq_timeout;
  logic hit_credit_limit;
  logic hit_status;
  logic hit_drop_count;
  logic hit_loss_count;
  logic hit_descriptor;
  logic core_read;

  assign hit_plane_enable  = (reg_addr == ADDR_PLANE_ENABLE);
  assign hit_plane_timeout = (reg_addr == ADDR_PLANE_TIMEOUT);
  assign hit_reseq_timeout = (reg_addr == ADDR_RESEQ_TIMEOUT);
  assign hit_credit_limit  = (reg_addr == ADDR_CREDIT_LIMIT);
  assign hit_status        = (reg_addr[15:1] == ADDR_PLANE_STATUS[15:1]);
  assign hit_drop_count    = (reg_addr[15:3] == ADDR_DROP_COUNT[15:3]);
  assign hit_loss_count    = (reg_addr[15:6] == ADDR_LOSS_COUNT[15:6]) && (int'(reg_addr[5:0]) < SOURCES);
  assign hit_descriptor    = (reg_addr[15:10] == ADDR_DESCRIPTOR[15:10]) && (int'(reg_addr[6:1]) < SOURCES);

  assign core_read = !reg_write && (hit_status || hit_drop_count || hit_loss_count || hit_descriptor);

  // Settings read back
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (!reg_write) begin
      if (hit_plane_enable) begin
        local_data[PLANES-1:0] = plane_enable;
      end
      if (hit_plane_timeout) begin
        local_data[15:0] = plane_timeout;
      end
      if (hit_reseq_timeout) begin
        local_data[7:0] = reseq_timeout;
      end
      if (hit_credit_limit) begin
        local_data[7:0] = credit_limit;
      end
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_LAUNCH,
    STATE_WAIT_CORE,
    STATE_RELEASE
  } state_t;

  state_t state;
  logic   local_access;
  logic   launch;

  assign local_access     = (state == STATE_DECODE) && !core_read;
  assign launch           = ((state == STATE_DECODE) && core_read) || (state == STATE_LAUNCH);
  assign core_read_start  = launch && core_read_ready;
  assign settings_written = local_access && reg_write
                            && (hit_plane_enable || hit_plane_timeout || hit_reseq_timeout || hit_credit_limit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE,
        STATE_LAUNCH: begin
          if (local_access) begin
            state <= STATE_RELEASE;
          end else if (core_read_start) begin
            state <= STATE_WAIT_CORE;
          end else begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_WAIT_CORE: begin
          if (core_read_done) begin
            state <= STATE_RELEASE;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= local_access || ((state == STATE_WAIT_CORE) && core_read_done);
      if (local_access) begin
        reg_rdata <= local_data;
      end else if ((state == STATE_WAIT_CORE) && core_read_done) begin
        reg_rdata <= core_read_data;
      end
    end
  end

  // ==========================================================================
  // Settings registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane_enable  <= DEFAULT_PLANE_ENABLE;
      plane_timeout <= DEFAULT_PLANE_TIMEOUT;
      reseq_timeout <= DEFAULT_RESEQ_TIMEOUT;
      credit_limit  <= DEFAULT_CREDIT_LIMIT;
    end else if (local_access && reg_write) begin
      if (hit_plane_enable) begin
        plane_enable <= reg_wdata[PLANES-1:0];
      end
      if (hit_plane_timeout) begin
        plane_timeout <= reg_wdata[15:0];
      end
      if (hit_reseq_timeout) begin
        reseq_timeout <= reg_wdata[7:0];
      end
      if (hit_credit_limit) begin
        credit_limit <= reg_wdata[7:0];
      end
    end
  end

endmodule
