/* A bad case of the hand-off check (see README.rst in this
   folder): a timing view of bloom_bank at TT with one pin a port, whose
   clock arcs carry TT delays. */
library (bloom_bank_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell ("bloom_bank") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("156.00");
        }
        cell_fall(scalar) {
          values("161.20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("208.00");
        }
        cell_fall(scalar) {
          values("213.20");
        }
      }
    }
    bus("probe_data") {
      pin("probe_data[0]") {
        direction : input;
      }
    }
    pin("filter_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("260.00");
        }
        cell_fall(scalar) {
          values("265.20");
        }
      }
    }
    bus("hit_data") {
    pin("hit_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("266.50");
        }
        cell_fall(scalar) {
          values("271.70");
        }
      }
    }
    }
    bus("ctl_rdata") {
    pin("ctl_rdata[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("273.00");
        }
        cell_fall(scalar) {
          values("278.20");
        }
      }
    }
    }
    pin("scan_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("279.50");
        }
        cell_fall(scalar) {
          values("284.70");
        }
      }
    }
  }
}
