/* Hand-made for tests/power/run.sh: an SRAM view with a clock pin, a scalar input and an input bus. */
library (ram_tiny) {
    time_unit : "1ns";
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);

    type (ram_tiny_ADDRESS) {
        base_type : array;
        data_type : bit;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0;
        downto : true;
    }

    cell (ram_tiny) {
        area : 10.0;
        memory () {
            type : ram;
            address_width : 2;
            word_width : 1;
        }
        pin (clk) {
            direction : input;
            capacitance : 0.02;
            clock : true;
            internal_power () {
                rise_power (scalar) {
                    values ("1.0");
                }
                fall_power (scalar) {
                    values ("1.0");
                }
            }
        }
        pin (ce_in) {
            direction : input;
            capacitance : 0.005;
            internal_power () {
                rise_power (scalar) {
                    values ("0.01");
                }
                fall_power (scalar) {
                    values ("0.01");
                }
            }
        }
        bus (addr_in) {
            bus_type : ram_tiny_ADDRESS;
            direction : input;
            capacitance : 0.005;
            internal_power () {
                rise_power (scalar) {
                    values ("0.01");
                }
                fall_power (scalar) {
                    values ("0.01");
                }
            }
        }
        pin (rd_out) {
            direction : output;
        }
        cell_leakage_power : 100.0;
    }
}
