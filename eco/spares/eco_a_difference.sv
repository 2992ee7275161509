// ECO (a) as new logic beside the base netlist, one module for each place where it lands

// FLOOR in CONFIG[23:16], on the control bank's gated clock
// config_read is the base's decode of the CONFIG word, and read_floor takes the place of
// read_value[23:16], which the base leaves at 0 for that word.
module eco_a_registers (
    input  logic control_clk,
    input  logic rst,
    input  logic write_config,
    input  logic [3:0] write_strobe,
    input  logic [31:0] write_data,
    input  logic config_read,
    input  logic [31:0] read_value,
    output logic [7:0] floor,
    output logic [7:0] read_floor
);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            floor <= 8'h00;
        end else if (write_config && write_strobe[2]) begin
            floor <= write_data[23:16];
        end
    end

    assign read_floor = read_value[23:16] | ({8{config_read}} & floor);

endmodule

// FLOOR shadow, copied with KSEL and ALPHA one edge after the slot start
module eco_a_sequencer_shadow (
    input  logic clk,
    input  logic rst,
    input  logic start_q,
    input  logic [7:0] floor_config,
    output logic [7:0] floor
);

    always_ff @(posedge clk) begin
        if (rst) begin
            floor <= 8'h00;
        end else if (start_q) begin
            floor <= floor_config;
        end
    end

endmodule

// Floor copy, floor test and strict threshold at the compare-and-zero stage
// keep0 and keep1 take the place of the D inputs of compare_keep0 and compare_keep1. Outside the
// censor pass the base's next values hold power >= reference, so a power equal to the reference
// is masked along with one at or under the floor (censor is the base's decode of powered_kind for
// that pass).
module eco_a_threshold_compare (
    input  logic clk,
    input  logic [7:0] floor,
    input  logic censor,
    input  logic [31:0] read_power0,
    input  logic [31:0] read_power1,
    input  logic [31:0] reference,
    input  logic compare_keep0_next,
    input  logic compare_keep1_next,
    output logic keep0,
    output logic keep1
);

    logic [7:0] power_floor;

    always_ff @(posedge clk) begin
        power_floor <= floor;
    end

    assign keep0 = compare_keep0_next
                   && (censor || read_power0 > {8'd0, power_floor, 16'd0} && read_power0 != reference);
    assign keep1 = compare_keep1_next
                   && (censor || read_power1 > {8'd0, power_floor, 16'd0} && read_power1 != reference);

endmodule
