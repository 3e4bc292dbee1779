// Configuration queue from link 0, the configuration registers and the reply of each access.
module evb_config (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        both_rst_n_link,
  input  logic        cfg_push,
  input  logic [25:0] cfg_entry,
  input  logic        wclear,
  input  logic        whold,
  output logic        cfg_space,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        both_rst_n_core,
  input  logic        rclear,
  input  logic        rhold,
  input  logic        cfg_apply,
  input  logic        test_enable,
  output logic        cfg_valid,
  output logic [25:0] cfg_reply,
  output logic [11:0] link_enable,
  output logic [11:0] timeout,
  output logic [47:0] layer_map
);

  localparam logic [4:0] ADDR_LINK_ENABLE = 5'h00;
  localparam logic [4:0] ADDR_TIMEOUT     = 5'h01;
  localparam logic [4:0] ADDR_LAYER_MAP0  = 5'h02;
  localparam logic [4:0] ADDR_LAYER_MAP3  = 5'h05;
  localparam logic [4:0] ADDR_STATUS      = 5'h08;

  // Registers 0 to 5 in address order
  localparam logic [71:0] REGISTER_RESET = {12'hBA9, 12'h876, 12'h543, 12'h210, 12'h400, 12'hFFF};

  // QUEUE FROM LINK 0
  logic [25:0] access;
  evb_header_queue #(
    .DEPTH (4),
    .WIDTH (26)
  ) u_queue (
    .wclk        (link_clk),
    .wrst_n      (link_rst_n),
    .wboth_rst_n (both_rst_n_link),
    .push        (cfg_push),
    .push_data   (cfg_entry),
    .space       (cfg_space),
    .wclear      (wclear),
    .whold       (whold),
    .rclk        (core_clk),
    .rrst_n      (both_rst_n_core),
    .valid       (cfg_valid),
    .data        (access),
    .pop         (cfg_apply),
    .rclear      (rclear),
    .rhold       (rhold),
    .test_enable (test_enable)
  );

  logic        access_dropped;
  logic        access_write;
  logic [4:0]  access_addr;
  logic [6:0]  access_tag;
  logic [11:0] access_data;
  assign {access_dropped, access_write, access_addr, access_tag, access_data} = access;

  // REGISTERS
  logic [71:0] register_value;
  logic        status_overflow;

  for (genvar i = 0; i < 6; i++) begin : g_register
    logic write_enable;
    logic register_clk;
    // The gate also opens during reset. A reset that is already low when
    // simulation starts has no falling edge, so these registers would keep
    // their start value until the next write.
    assign write_enable = (cfg_apply & access_write & (access_addr == 5'(i))) | ~core_rst_n;

    evb_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (register_clk)
    );

    logic [11:0] value;
    always_ff @(posedge register_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        value <= REGISTER_RESET[12*i +: 12];
      else
        value <= access_data;
    end
    assign register_value[12*i +: 12] = value;
  end

  // A dropped frame is counted at the next access that arrives, so that
  // access already sees the flag set, and a clearing write clears it too.
  logic status_clear;
  logic status_after;
  assign status_clear = access_write & (access_addr == ADDR_STATUS) & access_data[0];
  // A drop carried by the clearing access itself survives the clear
  assign status_after = (status_overflow & ~status_clear) | access_dropped;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      status_overflow <= 1'b0;
    else if (cfg_apply)
      status_overflow <= status_after;
  end

  // REPLY
  logic [11:0] value_after;
  always_comb begin
    if (access_addr <= ADDR_LAYER_MAP3)
      value_after = access_write ? access_data : register_value[12*access_addr[2:0] +: 12];
    else if (access_addr == ADDR_STATUS)
      value_after = {11'd0, status_after};
    else
      value_after = 12'd0;
  end

  assign cfg_reply = {access_addr, access_tag, access_write, status_after, value_after};

  // OUTPUTS
  assign link_enable = register_value[12*ADDR_LINK_ENABLE +: 12];
  assign timeout = register_value[12*ADDR_TIMEOUT +: 12];
  assign layer_map = register_value[12*ADDR_LAYER_MAP0 +: 48];

endmodule
