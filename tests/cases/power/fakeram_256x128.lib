library(fakeram_256x128) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x128) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
            }
        }
    }
}
