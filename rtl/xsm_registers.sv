module xsm_registers
  import xsm_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [9:0]  config_address,
  input  logic [31:0] config_write_data,
  output logic        config_read_valid,
  output logic [31:0] config_read_data,

  output logic        window_access,
  output logic        window_write,
  output logic [7:0]  window_address,
  output logic [31:0] window_write_data,
  input  logic [31:0] window_read_data,

  output logic        average_write,
  output logic [7:0]  average_count,
  output logic [7:0]  cfar_scale,
  output logic [1:0]  cfar_guard,
  output logic [31:0] cfar_floor,

  input  logic        lost_sample_pulse,
  input  logic        dropped_record_pulse,
  input  logic        scan_pulse,
  input  logic        discard_pulse
);

  localparam logic [9:0]  PART_ID_ADDRESS         = 10'd0;
  localparam logic [9:0]  AVERAGE_COUNT_ADDRESS   = 10'd1;
  localparam logic [9:0]  CFAR_SCALE_ADDRESS      = 10'd2;
  localparam logic [9:0]  CFAR_GUARD_ADDRESS      = 10'd3;
  localparam logic [9:0]  CFAR_FLOOR_ADDRESS      = 10'd4;
  localparam logic [9:0]  LOST_SAMPLES_ADDRESS    = 10'd5;
  localparam logic [9:0]  DROPPED_RECORDS_ADDRESS = 10'd6;
  localparam logic [9:0]  SCANS_ADDRESS           = 10'd7;
  localparam logic [9:0]  DISCARDS_ADDRESS        = 10'd8;
  localparam logic [31:0] PART_ID                 = 32'h5850_0000 + WORD_WIDTH;

  logic write_now;
  logic read_now;

  assign write_now = config_valid & config_write;
  assign read_now  = config_valid & ~config_write;

  // window words 256 to 511 go straight to the framer's memory port
  assign window_access     = config_valid & (config_address[9:8] == 2'b01);
  assign window_write      = config_write;
  assign window_address    = config_address[7:0];
  assign window_write_data = config_write_data;

  // settings
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      average_count <= 8'd0;
      cfar_scale    <= 8'd64;
      cfar_guard    <= 2'd2;
      cfar_floor    <= 32'd0;
      average_write <= 1'b0;
    end else begin
      average_write <= write_now & (config_address == AVERAGE_COUNT_ADDRESS);
      if (write_now) begin
        case (config_address)
          AVERAGE_COUNT_ADDRESS: average_count <= config_write_data[7:0];
          CFAR_SCALE_ADDRESS:    cfar_scale    <= config_write_data[7:0];
          CFAR_GUARD_ADDRESS:    cfar_guard    <= config_write_data[1:0];
          CFAR_FLOOR_ADDRESS:    cfar_floor    <= config_write_data;
          default: ;
        endcase
      end
    end
  end

  // status counters
  logic [15:0] lost_samples;
  logic [15:0] dropped_records;
  logic [15:0] scans;
  logic [15:0] discards;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lost_samples    <= '0;
      dropped_records <= '0;
      scans           <= '0;
      discards        <= '0;
    end else begin
      if (lost_sample_pulse & ~&lost_samples)
        lost_samples <= lost_samples + 16'd1;
      if (dropped_record_pulse & ~&dropped_records)
        dropped_records <= dropped_records + 16'd1;
      if (scan_pulse)
        scans <= scans + 16'd1;
      if (discard_pulse)
        discards <= discards + 16'd1;
    end
  end

  // read value taken in the cycle of the read, before any increment lands
  logic [31:0] read_value;

  always_ff @(posedge clock) begin
    if (read_now) begin
      case (config_address)
        PART_ID_ADDRESS:         read_value <= PART_ID;
        AVERAGE_COUNT_ADDRESS:   read_value <= {24'd0, average_count};
        CFAR_SCALE_ADDRESS:      read_value <= {24'd0, cfar_scale};
        CFAR_GUARD_ADDRESS:      read_value <= {30'd0, cfar_guard};
        CFAR_FLOOR_ADDRESS:      read_value <= cfar_floor;
        LOST_SAMPLES_ADDRESS:    read_value <= {16'd0, lost_samples};
        DROPPED_RECORDS_ADDRESS: read_value <= {16'd0, dropped_records};
        SCANS_ADDRESS:           read_value <= {16'd0, scans};
        DISCARDS_ADDRESS:        read_value <= {16'd0, discards};
        default:                 read_value <= 32'd0;
      endcase
    end
  end

  // answer three cycles later, window data from the framer's read register
  logic [1:0] read_stage;
  logic [1:0] window_stage;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_stage        <= '0;
      window_stage      <= '0;
      config_read_valid <= 1'b0;
      config_read_data  <= '0;
    end else begin
      read_stage        <= {read_stage[0], read_now};
      window_stage      <= {window_stage[0], read_now & window_access};
      config_read_valid <= read_stage[1];
      if (!read_stage[1])
        config_read_data <= '0;
      else if (window_stage[1])
        config_read_data <= window_read_data;
      else
        config_read_data <= read_value;
    end
  end

endmodule
