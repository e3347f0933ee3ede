/*
 * Exhaustive check of the CORDIC register widths in cfr_cordic_vector and
 * cfr_cordic_rotate. It runs the vectoring of every {I, Q} input and the
 * angle path of the rotation for every folded angle, with the arithmetic of
 * the plan, and checks that each register holds every value it can take.
 * Build and run: cc -O2 -o cordic_widths cordic_widths.c && ./cordic_widths
 * (about four minutes on one core). Exits 1 if a width is too small.
 */
#include <stdio.h>

#define STEPS 16

static const long angle[STEPS] = {8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                  41, 20, 10, 5, 3, 1, 1, 0};

/* Widths of the registers after steps 0 .. 14, as in the RTL */
static const int vector_x_width = 19;
static const int vector_y_width[STEPS - 1] = {18, 18, 17, 16, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6};
static const int rotate_z_width[STEPS - 1] = {14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1};

static int fits_signed(long low, long high, int width) {
    return low >= -(1L << (width - 1)) && high <= (1L << (width - 1)) - 1;
}

int main(void) {
    long x_low = 0, x_high = 0;
    long y_low[STEPS], y_high[STEPS];
    long z_low[STEPS], z_high[STEPS];
    int failed = 0;

    for (int step = 0; step < STEPS; step++) {
        y_low[step] = y_high[step] = 0;
        z_low[step] = z_high[step] = 0;
    }

    /* Vectoring: y and x after each step */
    for (long i = -32768; i < 32768; i++) {
        for (long q = -32768; q < 32768; q++) {
            long x = i < 0 ? -4 * i : 4 * i;
            long y = i < 0 ? -4 * q : 4 * q;
            for (int step = 0; step < STEPS; step++) {
                long x_old = x;
                if (y >= 0) {
                    x += y >> step;
                    y -= x_old >> step;
                } else {
                    x -= y >> step;
                    y += x_old >> step;
                }
                if (x < x_low) x_low = x;
                if (x > x_high) x_high = x;
                if (y < y_low[step]) y_low[step] = y;
                if (y > y_high[step]) y_high[step] = y;
            }
        }
    }

    /* Rotation: z after each step, from the folded angle theta[14:0] */
    for (long theta = 0; theta < 65536; theta++) {
        long z = theta & 0x7FFF;
        if (z & 0x4000) z -= 0x8000;
        for (int step = 0; step < STEPS; step++) {
            z += z >= 0 ? -angle[step] : angle[step];
            if (z < z_low[step]) z_low[step] = z;
            if (z > z_high[step]) z_high[step] = z;
        }
    }

    printf("vectoring x: %ld .. %ld in %d bits unsigned\n", x_low, x_high, vector_x_width);
    if (x_low < 0 || x_high >= (1L << vector_x_width)) failed = 1;
    for (int step = 0; step < STEPS - 1; step++) {
        int y_fits = fits_signed(y_low[step], y_high[step], vector_y_width[step]);
        int z_fits = fits_signed(z_low[step], z_high[step], rotate_z_width[step]);
        printf("step %2d: vectoring y %7ld .. %7ld in %2d bits%s, rotation z %5ld .. %5ld in %2d bits%s\n",
               step, y_low[step], y_high[step], vector_y_width[step], y_fits ? "" : " TOO SMALL",
               z_low[step], z_high[step], rotate_z_width[step], z_fits ? "" : " TOO SMALL");
        if (!y_fits || !z_fits) failed = 1;
    }
    printf(failed ? "FAIL\n" : "PASS\n");
    return failed;
}
