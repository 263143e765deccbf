module port_registers
  import shell_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic          clk,
  input  logic          reset,

  input  config_write_t config_write,
  output port_config_t  port_config,
  output logic          write_pending,

  input  logic [3:0]    status_select,
  input  logic [STATUS_COUNTERS-1:0] counter_events,
  input  logic [15:0]   fifo_peak,
  output logic [31:0]   status_word
);

  // writes for this port
  logic        write_valid, write_all_ports;
  logic [4:0]  write_index;
  logic [31:0] write_value;

  // Kept, because synthesis would otherwise merge the input registers of the
  // four ports into one set, whose outputs then cross the die into logic.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) write_valid <= 1'b0;
    else write_valid <= config_write.valid && (config_write.all_ports || config_write.port == 2'(PORT_INDEX));
    write_all_ports <= config_write.all_ports;
    write_index <= config_write.index;
    write_value <= config_write.value;
  end

  assign write_pending = write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_config <= config_reset(2'(PORT_INDEX));
    end else if (write_valid && !write_all_ports) begin
      case (write_index)
        5'h00: port_config.mac[47:32] <= write_value[15:0];
        5'h01: port_config.mac[31:0] <= write_value;
        5'h02: port_config.ip <= write_value;
        5'h03: port_config.enable <= write_value[0];
        default: ;
      endcase
    end else if (write_valid) begin
      case (write_index)
        5'h06: port_config.data_port <= write_value[15:0];
        5'h07: port_config.control_port <= write_value[15:0];
        5'h08: port_config.host_mac[47:32] <= write_value[15:0];
        5'h09: port_config.host_mac[31:0] <= write_value;
        5'h0A: port_config.host_ip <= write_value;
        5'h0B: port_config.host_port <= write_value[15:0];
        5'h0C: port_config.xoff_bytes <= write_value[15:0];
        5'h0D: port_config.xon_bytes <= write_value[15:0];
        5'h0E: port_config.xoff_frames <= write_value[7:0];
        5'h0F: port_config.xon_frames <= write_value[7:0];
        5'h10: port_config.pause_quanta <= write_value[15:0];
        default: ;
      endcase
    end
  end

  // counters
  // Well-formed frames bring an event of one kind at most once per minimum
  // frame, but back-to-back fragments can bring one every core_clk cycle
  // through the toggle synchronizers, so a visit can find up to fourteen.
  logic [31:0] counter_word;

  counter_bank #(.COUNTERS(STATUS_COUNTERS), .PENDING_BITS(4)) counters (
    .clk(clk),
    .reset(reset),
    .events(counter_events),
    .read_address(status_select),
    .read_data(counter_word)
  );

  // one word for the register block
  logic [3:0] select_in;

  (* keep *)
  always_ff @(posedge clk) select_in <= status_select;

  always_ff @(posedge clk) status_word <= select_in == STATUS_FIFO_PEAK ? {16'd0, fifo_peak} : counter_word;

endmodule
