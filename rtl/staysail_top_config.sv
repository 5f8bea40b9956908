// Configuration registers written through partition 0, and the aging timer.
module staysail_top_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_index,
  input  logic [15:0] cfg_data,
  output logic        enable,
  output logic [7:0]  sample_interval,
  output logic [3:0]  install_threshold,
  output logic        age_tick,
  output logic        clock_enable
);

  import staysail_pkg::*;

  logic        write_valid;
  logic [3:0]  write_index;
  logic [15:0] write_data;
  logic [15:0] aging_period;
  logic [15:0] age_count;
  logic        aging_on;
  logic        age_due;

  // CAPTURE
  // The write is registered once at the band edge, because partition 0 sits a full column away.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write_index <= cfg_index;
      write_data <= cfg_data;
    end
  end

  // REGISTERS
  // A written zero is stored as one where the register reads zero as one.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      sample_interval <= 8'd1;
      install_threshold <= 4'd8;
      aging_period <= 16'd4096;
    end else begin
      if (write_valid) begin
        case (write_index)
          CFG_ENABLE: begin
            enable <= write_data[0];
          end
          CFG_SAMPLE_INTERVAL: begin
            sample_interval <= (write_data[7:0] == 8'd0) ? 8'd1 : write_data[7:0];
          end
          CFG_INSTALL_THRESHOLD: begin
            install_threshold <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
          end
          CFG_AGING_PERIOD: begin
            aging_period <= write_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // AGING TIMER
  assign aging_on = (aging_period != 16'd0);
  assign age_due = (age_count >= aging_period - 16'd1);

  always_ff @(posedge clk) begin
    if (rst || !aging_on) begin
      age_count <= 16'd0;
      age_tick <= 1'b0;
    end else if (age_due) begin
      age_count <= 16'd0;
      age_tick <= 1'b1;
    end else begin
      age_count <= age_count + 16'd1;
      age_tick <= 1'b0;
    end
  end

  // CLOCK ENABLE
  assign clock_enable = rst | cfg_valid | write_valid | aging_on | age_tick;

endmodule
