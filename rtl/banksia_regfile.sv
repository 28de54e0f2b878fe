module banksia_regfile
  import banksia_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bus
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // crossing
  output logic         command_write,
  output logic [1:0]   command_write_code,
  output blend_state_t shadow_blend,
  output logic [31:0]  shadow_constant,
  output logic [31:0]  shadow_clear_color,
  input  logic         command_idle,
  input  logic         command_complete,
  input  logic         apply_complete,
  input  logic         core_in_reset,
  input  logic [3:0]   resident,
  input  logic [7:0]   dropped
);

  logic [1:0]   unused_byte_address;
  logic [2:0]   unused_size;
  logic         unused_sequential;
  logic         data_phase;
  logic         data_write;
  logic [5:0]   data_address;
  logic         select_blend;
  logic         select_constant;
  logic         select_clear_color;
  logic         select_command;
  logic         guarded_write;
  logic         busy;
  logic         state_lost;
  logic         stall;
  logic         write_done;
  logic         blend_enable;
  logic         constant_enable;
  logic         clear_color_enable;
  logic         blend_clk;
  logic         constant_clk;
  logic         clear_color_clk;
  blend_state_t write_blend;
  logic [31:0]  blend_word;
  logic [31:0]  status_word;
  logic [3:0]   shown_resident;
  logic [7:0]   shown_dropped;
  logic         shown_state_lost;

  assign unused_byte_address = ahb_haddr[1:0];
  assign unused_size = ahb_hsize;
  assign unused_sequential = ahb_htrans[0];

  // address phase
  // These flops have no reset, so that an address phase taken in the first cycle
  // after the pin releases is held until the domain leaves reset. They clear at the
  // first edge in reset, where the bus drives IDLE with ahb_hready high.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_address <= ahb_haddr[7:2];
    end
  end

  // decode
  assign select_blend = data_address == RegBlend[7:2];
  assign select_constant = data_address == RegConstant[7:2];
  assign select_clear_color = data_address == RegClearColor[7:2];
  assign select_command = data_address == RegCommand[7:2];

  // wait states
  assign guarded_write = data_write & (select_blend | select_constant | select_clear_color | select_command);
  assign stall = !rst_n | (guarded_write & (busy | !command_idle));
  assign ahb_hreadyout = !(data_phase & stall);
  assign ahb_hresp = 1'b0;
  assign write_done = data_phase & data_write & !stall;

  // command
  assign command_write_code = ahb_hwdata[1:0];
  assign command_write = write_done & select_command & (command_write_code != CommandNone);

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else if (command_write) begin
      busy <= 1'b1;
    end else if (core_in_reset | command_complete | command_idle) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      state_lost <= 1'b1;
    end else if (core_in_reset) begin
      state_lost <= 1'b1;
    end else if (apply_complete) begin
      state_lost <= 1'b0;
    end
  end

  // shadow state
  // Each gate stays open during reset so that the registers take their reset values.
  assign blend_enable = !rst_n | (write_done & select_blend);
  assign constant_enable = !rst_n | (write_done & select_constant);
  assign clear_color_enable = !rst_n | (write_done & select_clear_color);

  banksia_clock_gate u_blend_gate (
    .clk         (fabric_clk),
    .enable      (blend_enable),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  banksia_clock_gate u_constant_gate (
    .clk         (fabric_clk),
    .enable      (constant_enable),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  banksia_clock_gate u_clear_color_gate (
    .clk         (fabric_clk),
    .enable      (clear_color_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_color_clk)
  );

  assign write_blend.write_mask = ahb_hwdata[27:24];
  assign write_blend.alpha_equation = ahb_hwdata[22:20];
  assign write_blend.alpha_dst_factor = ahb_hwdata[19:16];
  assign write_blend.alpha_src_factor = ahb_hwdata[15:12];
  assign write_blend.color_equation = ahb_hwdata[10:8];
  assign write_blend.color_dst_factor = ahb_hwdata[7:4];
  assign write_blend.color_src_factor = ahb_hwdata[3:0];

  always_ff @(posedge blend_clk) begin
    if (!rst_n) begin
      shadow_blend <= BlendStateReset;
    end else begin
      shadow_blend <= write_blend;
    end
  end

  always_ff @(posedge constant_clk) begin
    if (!rst_n) begin
      shadow_constant <= '0;
    end else begin
      shadow_constant <= ahb_hwdata;
    end
  end

  always_ff @(posedge clear_color_clk) begin
    if (!rst_n) begin
      shadow_clear_color <= '0;
    end else begin
      shadow_clear_color <= ahb_hwdata;
    end
  end

  // read data
  assign blend_word = {4'd0, shadow_blend.write_mask, 1'b0, shadow_blend.alpha_equation,
                       shadow_blend.alpha_dst_factor, shadow_blend.alpha_src_factor, 1'b0,
                       shadow_blend.color_equation, shadow_blend.color_dst_factor,
                       shadow_blend.color_src_factor};

  // The copies clear and state_lost sets one edge after the synchronizer shows a core
  // reset, so the read path applies the reset to them in that cycle already.
  assign shown_resident = core_in_reset ? 4'd0 : resident;
  assign shown_dropped = core_in_reset ? 8'd0 : dropped;
  assign shown_state_lost = state_lost | core_in_reset;
  assign status_word = {24'd0, shown_resident, 1'b0, core_in_reset, shown_state_lost, busy};

  always_comb begin
    case (data_address)
      RegBlend[7:2]: ahb_hrdata = blend_word;
      RegConstant[7:2]: ahb_hrdata = shadow_constant;
      RegClearColor[7:2]: ahb_hrdata = shadow_clear_color;
      RegStatus[7:2]: ahb_hrdata = status_word;
      RegDropped[7:2]: ahb_hrdata = {24'd0, shown_dropped};
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
