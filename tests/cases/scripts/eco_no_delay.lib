/* a library with plain buffers and exclusive-or gates but no delay buffer */
library ("eco_no_delay") {
    delay_model : "table_lookup";
    time_unit : "1ns";
    capacitive_load_unit (1.0, "pf");
    lu_table_template ("delay_2_2") {
        variable_1 : "input_net_transition";
        variable_2 : "total_output_net_capacitance";
        index_1 ("0.01, 1.0");
        index_2 ("0.001, 0.1");
    }
    cell ("sky130_fd_sc_hd__buf_1") {
        area : 3.75;
        cell_footprint : "sky130_fd_sc_hd__buf";
        pin ("A") {
            direction : "input";
            capacitance : 0.0021;
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
            max_capacitance : 0.13;
            timing () {
                related_pin : "A";
                timing_sense : "positive_unate";
                cell_rise ("delay_2_2") {
                    values ("0.06, 0.80", \
                        "0.20, 0.95");
                }
                cell_fall ("delay_2_2") {
                    values ("0.05, 0.60", \
                        "0.18, 0.75");
                }
            }
        }
    }
    cell ("sky130_fd_sc_hd__buf_2") {
        area : 5.0;
        cell_footprint : "sky130_fd_sc_hd__buf";
        pin ("A") {
            direction : "input";
            capacitance : 0.0017;
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
            max_capacitance : 0.31;
            timing () {
                related_pin : "A";
                timing_sense : "positive_unate";
                cell_rise ("delay_2_2") {
                    values ("0.09, 0.50", \
                        "0.22, 0.62");
                }
                cell_fall ("delay_2_2") {
                    values ("0.07, 0.40", \
                        "0.20, 0.52");
                }
            }
        }
    }
    cell ("sky130_fd_sc_hd__xor2_1") {
        area : 8.76;
        pin ("A") {
            direction : "input";
            capacitance : 0.0044;
        }
        pin ("B") {
            direction : "input";
            capacitance : 0.0047;
        }
        pin ("X") {
            direction : "output";
            function : "(A&!B) | (!A&B)";
            max_capacitance : 0.08;
        }
    }
    cell ("sky130_fd_sc_hd__xor2_2") {
        area : 16.27;
        pin ("A") {
            direction : "input";
            capacitance : 0.0088;
        }
        pin ("B") {
            direction : "input";
            capacitance : 0.0090;
        }
        pin ("X") {
            direction : "output";
            function : "(A&!B) | (!A&B)";
            max_capacitance : 0.17;
        }
    }
}
