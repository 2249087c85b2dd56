// largest error of the reciprocal unit's steps, in units of R's last place, for s from S0 to S1:
//   gcc -O2 -o recip_bound recip_bound.c -lm && ./recip_bound 1 15
// every 30-bit mantissa T is taken, with the nine bits of S below it all 0 and all 1, since the error is
// monotonic in them
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

typedef __int128 wide;

static int64_t rne(wide value, int shift)
{
    wide floor = value >> shift;
    wide remainder = value - (floor << shift);
    wide half = (wide)1 << (shift - 1);
    if (remainder > half || (remainder == half && (floor & 1)))
        floor++;
    return (int64_t)floor;
}

int main(int argc, char **argv)
{
    int first = argc > 1 ? atoi(argv[1]) : 1;
    int last = argc > 2 ? atoi(argv[2]) : 15;
    int64_t seeds[128];

    for (int i = 0; i < 128; i++) {
        int64_t denominator = 257 + 2 * i;
        seeds[i] = ((1LL << 19) + denominator) / (2 * denominator);
    }

    for (int s = first; s <= last; s++) {
        int64_t denominator = (1LL << s) - 1;
        int64_t inverse_lambda = ((1LL << (26 + s)) + denominator) / (2 * denominator);
        long double lambda = 1.0L - ldexpl(1.0L, -s);
        long double over = -1.0L, under = 1.0L;
        int64_t over_at = 0, under_at = 0;

        for (int64_t t = 1LL << 29; t < 1LL << 30; t++) {
            int64_t y = seeds[(t >> 22) & 127] << 11;
            int64_t f = (1LL << 30) - 1 - (int64_t)(((wide)t * y) >> 21);
            y = rne((wide)y * f, 29);
            f = (1LL << 30) - 1 - (int64_t)(((wide)t * y) >> 21);
            int64_t r = rne((wide)rne((wide)inverse_lambda * y, 18) * f, 30);

            long double low = r - ldexpl(1.0L, 56) / (lambda * (long double)t);
            long double high = r - ldexpl(1.0L, 56) / (lambda * ((long double)t + 511.0L / 512.0L));
            if (high > over) {
                over = high;
                over_at = t;
            }
            if (low < under) {
                under = low;
                under_at = t;
            }
        }
        printf("s %2d  largest over %.4Lf at T %lld  largest under %.4Lf at T %lld\n",
               s, over, (long long)over_at, under, (long long)under_at);
        fflush(stdout);
    }
    return 0;
}
