// Lane memory control word

package had_control_pkg;

  // One lane cycle of control, decoded in the spine and registered twice on its way to every lane
  typedef struct packed {
    logic       busy;

    // port request
    logic       request;
    logic       write;
    logic       to_read;
    logic       to_hold;
    logic [7:0] address;

    // write data
    logic       from_result;
    logic       from_work;
    logic       from_sums;
    logic [1:0] work_word;
    logic       sums_odd;
    logic       sums_restart;

    // detection
    logic       load;
    logic       centre;
    logic       detect;
    logic       centre_from_read;
    logic [1:0] centre_field;

    // centred sample
    logic       sample_load;
    logic [1:0] sample_word;
    logic       sample_rotate;
    logic [1:0] sample_field;

    // divider
    logic       divide_load;
    logic       divide_add;
    logic       divide_iterate;
    logic       divide_round;
    logic [1:0] divide_band;

    // update pass
    logic       pass_energy;
    logic       pass_dot;
    logic       pass_narrow;
    logic       pass_renormalise;
    logic       pass_subtract;
    logic       first;
    logic       last;

    // operands and working register
    logic       a_from_sample;
    logic       a_from_prestage;
    logic       a_from_scalar;
    logic       b_from_scalar;
    logic       b_from_prestage;
    logic       b_from_a;
    logic       b_from_read;
    logic [1:0] read_lane;
    logic       work_rotate;

    // accumulation and rounder
    logic       sum_high;
    logic       sum_window;
    logic       round_result;

    // magnitude report
    logic       length_clear;
    logic       report_load;
    logic       report_valid;
  } had_control_t;

endpackage
