// Behavioural clipper lanes with a fixed latency, bit-exact to the reference model
module clip_standin #(
  parameter int LANES = 1,
  parameter int LATENCY = 21
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            peak,
  input  logic [15:0]            floor,
  input  logic                   polar,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][31:0] in_data,
  input  logic [LANES-1:0][10:0] in_tag,
  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][31:0] out_data,
  output logic [LANES-1:0][10:0] out_tag,
  output logic [LANES-1:0]       out_write
);

  localparam int SCALE = 39797;

  function automatic longint angle(input int i);
    case (i)
      0: angle = 8192;
      1: angle = 4836;
      2: angle = 2555;
      3: angle = 1297;
      4: angle = 651;
      5: angle = 326;
      6: angle = 163;
      7: angle = 81;
      8: angle = 41;
      9: angle = 20;
      10: angle = 10;
      11: angle = 5;
      12: angle = 3;
      13: angle = 1;
      14: angle = 1;
      default: angle = 0;
    endcase
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) sat16 = 32767;
    else if (value < -32768) sat16 = -32768;
    else sat16 = value;
  endfunction

  // Returns {magnitude, theta}
  function automatic logic [31:0] vectoring(input logic [31:0] sample);
    longint x, y, z, x_old, magnitude;
    x = 4 * longint'($signed(sample[31:16]));
    y = 4 * longint'($signed(sample[15:0]));
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = (z + angle(i)) & 65535;
      end else begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = (z - angle(i)) & 65535;
      end
    end
    magnitude = (x * SCALE + (1 << 17)) >>> 18;
    vectoring = {magnitude[15:0], z[15:0]};
  endfunction

  function automatic logic [31:0] rotation(input longint target, input longint theta);
    longint x, y, z, x_old;
    x = (target * SCALE + (1 << 13)) >>> 14;
    y = 0;
    z = theta;
    if (theta[15:14] == 2'b01 || theta[15:14] == 2'b10) begin
      z = (theta - 32768) & 65535;
      x = -x;
    end
    if (z >= 32768) z = z - 65536;
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (z >= 0) begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - angle(i);
      end else begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + angle(i);
      end
    end
    x = sat16((x + 2) >>> 2);
    y = sat16((y + 2) >>> 2);
    rotation = {x[15:0], y[15:0]};
  endfunction

  logic [LANES-1:0]       pipe_valid [LATENCY];
  logic [LANES-1:0][31:0] pipe_data [LATENCY];
  logic [LANES-1:0][10:0] pipe_tag [LATENCY];
  logic [LANES-1:0]       pipe_write [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) pipe_valid[s] <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] polar_value;
        logic [15:0] magnitude;
        polar_value = vectoring(in_data[l]);
        magnitude = polar_value[31:16];
        pipe_valid[0][l] <= in_valid[l];
        pipe_tag[0][l] <= in_tag[l];
        if (polar) begin
          pipe_data[0][l] <= polar_value;
          pipe_write[0][l] <= 1'b1;
        end else if (magnitude > peak) begin
          pipe_data[0][l] <= rotation(longint'(peak), longint'(polar_value[15:0]));
          pipe_write[0][l] <= 1'b1;
        end else if (magnitude < floor) begin
          pipe_data[0][l] <= rotation(longint'(floor), longint'(polar_value[15:0]));
          pipe_write[0][l] <= 1'b1;
        end else begin
          pipe_data[0][l] <= 32'hdead_beef;
          pipe_write[0][l] <= 1'b0;
        end
      end
      for (int s = 1; s < LATENCY; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
        pipe_data[s] <= pipe_data[s-1];
        pipe_tag[s] <= pipe_tag[s-1];
        pipe_write[s] <= pipe_write[s-1];
      end
    end
  end

  assign out_valid = pipe_valid[LATENCY-1];
  assign out_data = pipe_data[LATENCY-1];
  assign out_tag = pipe_tag[LATENCY-1];
  assign out_write = pipe_write[LATENCY-1] & pipe_valid[LATENCY-1];

endmodule
