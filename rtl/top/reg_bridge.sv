module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        host_request;
  logic        host_acknowledge;
  logic        host_sees_ack;
  logic        host_sees_core;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] host_rdata;

  logic        core_acknowledge;
  logic        core_sees_request;
  logic        core_sees_host;
  logic [31:0] core_rdata;

  // Each side learns of the other's reset through a synchronizer of its
  // own clock: the other side's reset is its data, and only its own reset
  // clears it, so the assertion and the release of either reset both cross
  // through two stages.
  sync_2ff u_core_alive (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (host_sees_core)
  );

  sync_2ff u_host_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_n),
    .q     (core_sees_host)
  );

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_acknowledge),
    .q     (host_sees_ack)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (core_sees_request)
  );

  // host side
  logic start;
  logic finish;

  assign start = reg_req && !host_request && !host_acknowledge && !host_sees_ack && host_sees_core;
  assign finish = host_request && host_sees_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_request <= 1'b0;
      host_acknowledge <= 1'b0;
    end else begin
      if (start) begin
        host_request <= 1'b1;
      end else if (finish) begin
        host_request <= 1'b0;
      end
      if (finish) begin
        host_acknowledge <= 1'b1;
      end else if (!reg_req) begin
        host_acknowledge <= 1'b0;
      end
    end
  end

  // holding registers keep no reset, the request is loaded only while both sides are idle
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (finish) begin
      host_rdata <= core_rdata;
    end
  end

  assign reg_ack = host_acknowledge && host_sees_core;
  assign reg_rdata = host_rdata;

  // core side
  assign access = core_sees_request && !core_acknowledge && core_sees_host;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (!core_sees_request) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
