// ============================================================================
// grid_tb_pkg.sv : stimulus profiles and ray generators
// ============================================================================
package grid_tb_pkg;

  import grid_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // ==========================================================================
  // Sensor model tables
  // ==========================================================================
  localparam int PROFILE_SENSOR  = 0;
  localparam int PROFILE_HAZARD  = 1;
  localparam int PROFILE_COMBINE = 2;
  localparam int PROFILE_RANDOM  = 3;

  function automatic bit [31:0] pack_word(int pass_free, int pass_occ, int hit_free, int hit_occ);
    return {hit_occ[7:0], hit_free[7:0], pass_occ[7:0], pass_free[7:0]};
  endfunction

  // Bins 0 to 3 are a blind zone with vacuous masses, as on a real sensor.
  // Neighbouring bins differ, above bin 127 also in the high bits that the coarse map keeps.
  function automatic bit [31:0] sensor_word(int sensor, int bin);
    if (bin < 4)
      return '0;
    if (bin >= 128)
      return pack_word(40 + (bin % 4) * 16, 2, 6 + (bin % 3) * 16, 120 + (sensor * 20));
    if (sensor == LIDAR)
      return pack_word(90 - bin / 4, bin % 4, 6, 210 - bin / 2);
    return pack_word(44 - bin / 8, 9 + bin % 4, 22, 150 - bin / 4);
  endfunction

  // Every bin distinct and far from commuting, so that an order slip shows
  function automatic bit [31:0] hazard_word(int sensor, int bin);
    if (sensor == RADAR)
      return pack_word(70 + (bin % 5) * 9, 12, 3, 170 + (bin % 3) * 20);
    return pack_word(25, 55 + (bin % 4) * 11, 140 + (bin % 6) * 10, 20);
  endfunction

  // Hit masses on bins 4m carry the corner cases, pass masses beyond bin 0 are vacuous
  function automatic bit [31:0] combine_word(int sensor, int bin);
    case (bin)
      0:  return pack_word(230, 0, 0, 230);
      4:  return pack_word(0, 0, 200, 100);
      8:  return pack_word(0, 0, 255, 255);
      12: return pack_word(0, 0, 255, 0);
      16: return pack_word(0, 0, 0, 255);
      20: return pack_word(0, 0, 0, 0);
      24: return pack_word(0, 0, 128, 127);
      28: return pack_word(0, 0, 1, 0);
      32: return pack_word(0, 0, 0, 1);
      36: return pack_word(0, 0, 15, 15);
      40: return pack_word(0, 0, 16, 16);
      44: return pack_word(0, 0, 240, 255);
      48: return pack_word(0, 0, 255, 17);
      52: return pack_word(0, 0, 251, 4);
      56: return pack_word(0, 0, 4, 251);
      60: return pack_word(0, 0, 17, 255);
      default: return (sensor == RADAR) ? pack_word(0, 0, 90, 90) : pack_word(0, 0, 60, 180);
    endcase
  endfunction

  function automatic bit [31:0] profile_word(int profile, int sensor, int bin, bit [31:0] random_word);
    case (profile)
      PROFILE_HAZARD:  return hazard_word(sensor, bin);
      PROFILE_COMBINE: return combine_word(sensor, bin);
      PROFILE_RANDOM:  return random_word;
      default:         return sensor_word(sensor, bin);
    endcase
  endfunction

  // ==========================================================================
  // Ray generators
  // ==========================================================================
  function automatic int round_of(real value);
    return int'($floor(value + 0.5));
  endfunction

  // A ray of the given major step count in the direction of angle
  function automatic ray_t ray_at(int start_x, int start_y, real angle, int steps, bit hit);
    ray_t ray;
    real  cosine;
    real  sine;
    cosine        = $cos(angle);
    sine          = $sin(angle);
    ray.start_x   = start_x;
    ray.start_y   = start_y;
    ray.hit       = hit;
    if ((cosine < 0 ? -cosine : cosine) >= (sine < 0 ? -sine : sine)) begin
      ray.end_x = start_x + ((cosine < 0) ? -steps : steps);
      ray.end_y = start_y + round_of(steps * sine / (cosine < 0 ? -cosine : cosine));
    end else begin
      ray.end_y = start_y + ((sine < 0) ? -steps : steps);
      ray.end_x = start_x + round_of(steps * cosine / (sine < 0 ? -sine : sine));
    end
    return ray;
  endfunction

  // Rotating lidar on the vehicle origin
  localparam int LIDAR_RAYS_PER_TURN = 96;

  function automatic real lidar_angle(int index, int jitter);
    return 2.0 * PI * (index % LIDAR_RAYS_PER_TURN) / LIDAR_RAYS_PER_TURN + jitter * 0.002;
  endfunction

  // Radar on the front bumper, sweeping forward by +-60 degrees and back
  localparam int RADAR_RAYS_PER_SWEEP = 40;
  localparam int RADAR_X              = -6;
  localparam int RADAR_Y              = 0;

  function automatic real radar_angle(int index, int jitter);
    int position;
    position = index % (2 * RADAR_RAYS_PER_SWEEP);
    if (position >= RADAR_RAYS_PER_SWEEP)
      position = 2 * RADAR_RAYS_PER_SWEEP - 1 - position;
    return (-60.0 + 120.0 * position / (RADAR_RAYS_PER_SWEEP - 1)) * PI / 180.0 + jitter * 0.002;
  endfunction

endpackage
