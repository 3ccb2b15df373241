/* Hand-made for tests/power/run.sh: a hardened partition's view. */
library (part_tiny) {
    voltage_unit : "1V";
    capacitive_load_unit (1,ff);
    cell (part_tiny) {
        area : 100.0;
        pin (clk) {
            direction : input;
            clock : true;
        }
        pin (din) {
            direction : input;
        }
    }
}
