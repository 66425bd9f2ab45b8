// Register file

module itic_regfile #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_address,
  input  logic [11:0] cmd_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_err,
  input  logic        take,
  input  logic        busy,
  input  logic [1:0]  slot_loaded,
  input  logic        seg_done,
  output logic        ctrl_enable,
  output logic [1:0]  ctrl_passes,
  output logic [1:0]  ctrl_nbr_en,
  output logic [3:0]  ctrl_shift,
  output logic        sector_start,
  output logic        coef_wr,
  output logic [5:0]  coef_idx,
  output logic [11:0] coef_wdata,
  input  logic [11:0] coef_rdata,
  output logic        irq
);

  localparam logic [9:0] CTRL_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] IRQ_ADDRESS = 10'h002;
  localparam logic [9:0] SECTOR_ADDRESS = 10'h003;
  localparam logic [9:0] TAPS_ADDRESS = 10'h004;

  logic        irq_pending;
  logic        irq_enable;
  logic [7:0]  seg_count;
  logic        select_ctrl;
  logic        select_status;
  logic        select_irq;
  logic        select_sector;
  logic        select_taps;
  logic        select_coef;
  logic        coef_in_range;
  logic        shift_legal;
  logic        write;
  logic        error;
  logic [31:0] read_value;

  // Decode the command
  assign select_ctrl = (cmd_address == CTRL_ADDRESS);
  assign select_status = (cmd_address == STATUS_ADDRESS);
  assign select_irq = (cmd_address == IRQ_ADDRESS);
  assign select_sector = (cmd_address == SECTOR_ADDRESS);
  assign select_taps = (cmd_address == TAPS_ADDRESS);
  assign select_coef = (cmd_address[9:6] == 4'b0001);
  assign coef_in_range = ({1'b0, cmd_address[4:0]} < 6'(TAPS));
  assign shift_legal = (cmd_wdata[11:8] >= 4'd10) & (cmd_wdata[11:8] <= 4'd14);
  assign write = cmd_valid & cmd_write;

  // Refuse a coefficient access while a segment is in progress, the take cycle included
  always_comb begin
    if (select_coef) begin
      error = ~coef_in_range | busy;
    end else if (select_ctrl) begin
      error = cmd_write & ~shift_legal;
    end else begin
      error = ~(select_status | select_irq | select_sector | select_taps);
    end
  end

  assign coef_idx = cmd_address[5] ? 6'(TAPS) + {1'b0, cmd_address[4:0]} : {1'b0, cmd_address[4:0]};
  assign coef_wdata = cmd_wdata[11:0];
  assign coef_wr = write & select_coef & ~error;

  // Select the read value
  always_comb begin
    read_value = '0;
    if (~cmd_write & ~error) begin
      if (select_ctrl) begin
        read_value[0] = ctrl_enable;
        read_value[2:1] = ctrl_passes;
        read_value[5:4] = ctrl_nbr_en;
        read_value[11:8] = ctrl_shift;
      end else if (select_status) begin
        read_value[0] = busy;
        read_value[2:1] = slot_loaded;
        read_value[15:8] = seg_count;
      end else if (select_irq) begin
        read_value[0] = irq_pending;
        read_value[1] = irq_enable;
      end else if (select_sector) begin
        read_value[0] = sector_start;
      end else if (select_taps) begin
        read_value[4:0] = 5'(TAPS);
      end else begin
        read_value = {{20{coef_rdata[11]}}, coef_rdata};
      end
    end
  end

  // Register the response
  // Data and error load only with a command and carry no reset, so the pclk side never sees them move
  // while it samples them.
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      resp_rdata <= read_value;
      resp_err <= error;
    end
  end

  // Update CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_passes <= 2'd0;
      ctrl_nbr_en <= 2'b11;
      ctrl_shift <= 4'd12;
    end else if (write & select_ctrl & ~error) begin
      ctrl_enable <= cmd_wdata[0];
      ctrl_passes <= cmd_wdata[2:1];
      ctrl_nbr_en <= cmd_wdata[5:4];
      ctrl_shift <= cmd_wdata[11:8];
    end
  end

  // Update SECTOR, where a write in the take cycle wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_start <= 1'b1;
    end else if (write & select_sector) begin
      sector_start <= cmd_wdata[0];
    end else if (take) begin
      sector_start <= 1'b0;
    end
  end

  // Update IRQ, where a new segment end wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 1'b0;
    end else if (write & select_irq) begin
      irq_enable <= cmd_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_pending <= 1'b0;
    end else if (seg_done) begin
      irq_pending <= 1'b1;
    end else if (write & select_irq & cmd_wdata[0]) begin
      irq_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending & irq_enable;
    end
  end

  // Count finished segments
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_count <= '0;
    end else if (seg_done) begin
      seg_count <= seg_count + 8'd1;
    end
  end

endmodule
