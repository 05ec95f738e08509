/* A bad case of the hand-off check (see README.rst in this
   folder): a timing view of bloom_bank at SS with one pin a port, whose
   clock arcs carry SS delays. */
library (bloom_bank_SS) {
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
          values("216.00");
        }
        cell_fall(scalar) {
          values("223.20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("288.00");
        }
        cell_fall(scalar) {
          values("295.20");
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
          values("360.00");
        }
        cell_fall(scalar) {
          values("367.20");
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
          values("369.00");
        }
        cell_fall(scalar) {
          values("376.20");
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
          values("378.00");
        }
        cell_fall(scalar) {
          values("385.20");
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
          values("387.00");
        }
        cell_fall(scalar) {
          values("394.20");
        }
      }
    }
  }
}
