// Colonsay-HAD testbench scenes

package had_bench_pkg;

  import had_model_pkg::*;

  typedef struct {
    int line_length;
    int rank;
    int threshold;
    int floor_value;
  } had_settings_t;

  typedef struct {
    logic [31:0] data;
    logic tuser;
    logic tlast;
    int gap;
    bit anomaly;
    bit moderate;
  } had_beat_t;

  typedef enum int {
    SCENE_BACKGROUND,
    SCENE_ANOMALY,
    SCENE_EQUAL,
    SCENE_ZERO,
    SCENE_FULL,
    SCENE_SEED_BANDS,
    SCENE_FLAT,
    SCENE_MODERATE,
    SCENE_REFERENCE
  } had_scene_e;

  function automatic int magnitude_of(int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int clamp_sample(int v);
    if (v < 0)
      return 0;
    if (v > 4095)
      return 4095;
    return v;
  endfunction

  // Uniform noise in -limit..limit
  function automatic int noise(int limit);
    return int'($urandom_range(2 * limit, 0)) - limit;
  endfunction

  // Pixel spectra of the test scenes
  class had_scene;
    int base[BANDS];
    int shape[3][BANDS];

    function new();
      for (int b = 0; b < BANDS; b++) begin
        base[b] = 600 + 4 * b;
        shape[0][b] = 64;
        shape[1][b] = b - 64;
        shape[2][b] = 32 - 4 * magnitude_of(b % 32 - 16);
      end
    endfunction

    // Background of three components under small noise
    function void background(ref int x[BANDS]);
      int weight[3];
      weight[0] = int'($urandom_range(1000, 0)) - 500;
      weight[1] = int'($urandom_range(1000, 0)) - 500;
      weight[2] = int'($urandom_range(300, 0)) - 150;
      for (int b = 0; b < BANDS; b++)
        x[b] = base[b] + (weight[0] * shape[0][b] + weight[1] * shape[1][b] + weight[2] * shape[2][b]) / 64
             + noise(4);
    endfunction

    // Narrow bump of the given height at a random place, away from the bands of the bright anomaly
    function void bump(ref int x[BANDS], input int height);
      int centre;
      centre = 70 + int'($urandom_range(45, 0));
      for (int b = centre - 5; b <= centre + 5; b++)
        x[b] = x[b] + height * (6 - magnitude_of(b - centre)) / 6;
    endfunction

    function void pixel(had_scene_e kind, ref int x[BANDS]);
      int level;
      int height;
      case (kind)
        SCENE_EQUAL:
          for (int b = 0; b < BANDS; b++)
            x[b] = 1234;
        SCENE_ZERO:
          for (int b = 0; b < BANDS; b++)
            x[b] = 0;
        SCENE_FULL:
          for (int b = 0; b < BANDS; b++)
            x[b] = 4095;
        SCENE_FLAT: begin
          level = 2000 + int'($urandom_range(2000, 0)) - 1000;
          for (int b = 0; b < BANDS; b++)
            x[b] = level + noise(3);
        end
        SCENE_SEED_BANDS: begin
          background(x);
          for (int k = 0; k < VECTORS; k++)
            x[16 * k] = 2000;
        end
        SCENE_ANOMALY: begin
          background(x);
          height = 1200 + int'($urandom_range(400, 0));
          for (int b = 41; b < 60; b++)
            x[b] = x[b] + height * (10 - magnitude_of(b - 50)) / 10;
        end

        // Moderate anomalies score near the limit that a sample with a smaller bump sets for the next line
        SCENE_MODERATE: begin
          background(x);
          bump(x, 260 + int'($urandom_range(280, 0)));
        end
        SCENE_REFERENCE: begin
          background(x);
          bump(x, 300 + int'($urandom_range(120, 0)));
        end
        default:
          background(x);
      endcase
      for (int b = 0; b < BANDS; b++)
        x[b] = clamp_sample(x[b]);
    endfunction

    // Beats of one pixel, with noise in the ignored bits
    function void beats(had_scene_e kind, ref had_beat_t beat[BEATS]);
      int x[BANDS];
      pixel(kind, x);
      for (int i = 0; i < BEATS; i++) begin
        beat[i].data[11:0] = x[2 * i][11:0];
        beat[i].data[15:12] = 4'($urandom());
        beat[i].data[27:16] = x[2 * i + 1][11:0];
        beat[i].data[31:28] = 4'($urandom());
        beat[i].tuser = 0;
        beat[i].tlast = 0;
        beat[i].gap = 0;
        beat[i].anomaly = (kind == SCENE_ANOMALY);
        beat[i].moderate = (kind == SCENE_MODERATE);
      end
    endfunction
  endclass

  // One possible history of the register shadow, with its own model
  class had_candidate;
    had_model #(8) model;
    had_settings_t choices[$];
    had_settings_t settings;

    function new();
      model = new();
      settings.line_length = 256;
      settings.rank = 8;
      settings.threshold = 8'h18;
      settings.floor_value = 0;
    endfunction
  endclass

endpackage
