/* Maringa-CEQ reference model */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/*
 * Overrun and restart are not modelled. The model assumes that pass 2 never
 * falls 512 chips behind the writer, so the testbench must keep chip_ready
 * high enough to avoid an overrun in any case it checks against this model.
 * The drop before the first weights is modelled by its effect on the output
 * only: the passes run on as if uninterrupted, and the chips up to 256m + 15
 * are replaced by zeros, so the dumps of earlier chips show work that the
 * block never does.
 */

typedef int64_t i64;

typedef struct {
    i64 re;
    i64 im;
} cplx;

#define CHIPS_PER_BLOCK 256
#define FRAME_CHIPS 38400
#define SEQUENCE_LENGTH 262143
#define QUARTER_SHIFT 131072
#define TAPS 64
#define SPAN 16
#define FIRST_STEP 504
#define FIRST_OUTPUT 512
#define PASS2_LAG 64
#define FIRST_SWEEPS 3
#define MAX_SWEEPS 12
#define ACC_W 24
#define DIAG_FLOOR 4096

/* Edit these to follow a change of the rounding points */
#define Y1R_SHIFT 5
#define OUT_SHIFT 5
#define OUT_W 10
#define LAG_BLOCK_SHIFT 4
#define ITER_W 16
#define ITER_FRAC 13
#define RECIP_SHIFT 16
#define COEF_SHIFT 3
#define COEF_W 12
#define CHAN_SHIFT 4
#define REGEN_SHIFT 12
#define GAIN_SHIFT 10
#define GAIN_W 20
#define ADD_BACK_SHIFT 2
#define AMP_RESET 0
#define GAIN_RESET 0

/* Bit arithmetic */

static i64 floor_shift(i64 v, int n)
{
    if (v >= 0)
        return v >> n;
    return -((-v - 1) >> n) - 1;
}

static i64 rnd(i64 v, int n)
{
    if (n == 0)
        return v;
    return floor_shift(v + ((i64)1 << (n - 1)), n);
}

static i64 sat_flag(i64 v, int w, int *clipped)
{
    i64 high = ((i64)1 << (w - 1)) - 1;
    i64 low = -((i64)1 << (w - 1));
    if (v > high) {
        if (clipped)
            *clipped = 1;
        return high;
    }
    if (v < low) {
        if (clipped)
            *clipped = 1;
        return low;
    }
    return v;
}

static i64 sat(i64 v, int w)
{
    return sat_flag(v, w, NULL);
}

static i64 wrap(i64 v, int w)
{
    uint64_t mask = ((uint64_t)1 << w) - 1;
    uint64_t bits = (uint64_t)v & mask;
    if (bits >> (w - 1))
        return (i64)bits - ((i64)1 << w);
    return (i64)bits;
}

static uint64_t field(i64 v, int w)
{
    return (uint64_t)v & (((uint64_t)1 << w) - 1);
}

static i64 iabs(i64 v)
{
    return v < 0 ? -v : v;
}

static cplx cmul(cplx a, cplx b)
{
    cplx r;
    r.re = a.re * b.re - a.im * b.im;
    r.im = a.re * b.im + a.im * b.re;
    return r;
}

static cplx cconj(cplx a)
{
    cplx r;
    r.re = a.re;
    r.im = -a.im;
    return r;
}

static cplx crnd(cplx a, int n)
{
    cplx r;
    r.re = rnd(a.re, n);
    r.im = rnd(a.im, n);
    return r;
}

static cplx csat(cplx a, int w, int *clipped)
{
    cplx r;
    r.re = sat_flag(a.re, w, clipped);
    r.im = sat_flag(a.im, w, clipped);
    return r;
}

static cplx cwrap(cplx a, int w)
{
    cplx r;
    r.re = wrap(a.re, w);
    r.im = wrap(a.im, w);
    return r;
}

static cplx cmake(i64 re, i64 im)
{
    cplx r;
    r.re = re;
    r.im = im;
    return r;
}

static void die(const char *message)
{
    fprintf(stderr, "ceq_model: %s\n", message);
    exit(2);
}

/* Configuration */

typedef struct {
    int run;
    int code;
    int loading;
    int sweeps;
    int amp;
} config_t;

/* Model state */

static config_t config;
static long chip_count;
static cplx (*samples)[4];
static int scramble_i[FRAME_CHIPS];
static int scramble_q[FRAME_CHIPS];
static int ovsf[SPAN][SPAN];

static FILE *dump_block;
static FILE *dump_est;
static FILE *dump_solve;
static FILE *dump_y1;
static FILE *dump_cs;
static FILE *dump_sub;
static FILE *dump_xc;
static FILE *dump_y2;
static FILE *dump_u;
static FILE *dump_out;
static FILE *dump_code;

static struct {
    i64 y1;
    i64 y2;
    i64 iterate;
    i64 acc;
    i64 term;
    i64 regen;
    i64 sub;
    i64 add;
    i64 block_lag;
    long block_clipped;
    int first_zeroed;
    i64 first_largest;
    i64 estimate_tap;
    i64 estimate_lag;
    long y1r_clipped;
    long out_clipped;
    long xc_clipped;
} range;

/* Read the case files */

static char *skip_space(char *text)
{
    while (*text == ' ' || *text == '\t')
        text++;
    return text;
}

static int read_hex_lines(const char *path, uint64_t **values, long *count)
{
    FILE *file = fopen(path, "r");
    char line[256];
    long capacity = 4096;
    if (!file)
        return -1;
    *count = 0;
    *values = malloc(capacity * sizeof **values);
    if (!*values)
        die("out of memory");
    while (fgets(line, sizeof line, file)) {
        char *text = skip_space(line);
        char *end;
        uint64_t value;
        if (text[0] == '/' && text[1] == '/')
            continue;
        if (*text == '\n' || *text == '\r' || *text == 0)
            continue;
        value = strtoull(text, &end, 16);
        if (end == text)
            die("bad hex line");
        if (*count == capacity) {
            capacity *= 2;
            *values = realloc(*values, capacity * sizeof **values);
            if (!*values)
                die("out of memory");
        }
        (*values)[(*count)++] = value;
    }
    fclose(file);
    return 0;
}

static void read_config(const char *folder)
{
    char path[4096];
    uint64_t *values;
    long count;
    uint64_t word;
    snprintf(path, sizeof path, "%s/config.hex", folder);
    if (read_hex_lines(path, &values, &count) != 0 || count != 1)
        die("config.hex must hold one word");
    word = values[0];
    free(values);
    config.run = (int)(word & 1);
    config.code = (int)((word >> 1) & 0x1fff);
    config.loading = (int)((word >> 14) & 0xff);
    config.sweeps = (int)((word >> 22) & 0xf);
    config.amp = (int)((word >> 26) & 0x3ff);
}

static i64 byte_value(uint64_t word, int shift)
{
    return (i64)(int8_t)((word >> shift) & 0xff);
}

/*
 * Pair the words into chips from the first flagged word on. A flagged word
 * that arrives in the odd phase drops the unpaired even word before it and
 * starts a new chip, so such a stream loses one chip of the count.
 */
static void read_samples(const char *folder)
{
    char path[4096];
    uint64_t *words;
    long count;
    long index;
    long capacity;
    int started = 0;
    int phase = 0;
    uint64_t even_word = 0;

    snprintf(path, sizeof path, "%s/samples.hex", folder);
    if (read_hex_lines(path, &words, &count) != 0)
        die("cannot read samples.hex");
    capacity = count / 2 + 1;
    samples = calloc(capacity, sizeof *samples);
    if (!samples)
        die("out of memory");
    chip_count = 0;

    for (index = 0; index < count; index++) {
        uint64_t word = words[index];
        int flag = (int)((word >> 32) & 1);
        if (flag) {
            started = 1;
            phase = 0;
        }
        if (!started)
            continue;
        if (phase == 0) {
            even_word = word;
            phase = 1;
            continue;
        }
        for (int antenna = 0; antenna < 2; antenna++) {
            int base = 16 * antenna;
            samples[chip_count][2 * antenna] = cmake(byte_value(even_word, base), byte_value(even_word, base + 8));
            samples[chip_count][2 * antenna + 1] = cmake(byte_value(word, base), byte_value(word, base + 8));
        }
        chip_count++;
        phase = 0;
    }
    free(words);
}

/* Build the scrambling code from the x and y recurrences */

static void build_scrambling_code(int code_number)
{
    static uint8_t x[SEQUENCE_LENGTH];
    static uint8_t y[SEQUENCE_LENGTH];

    memset(x, 0, sizeof x);
    x[0] = 1;
    for (int i = 0; i < 18; i++)
        y[i] = 1;
    for (int i = 0; i + 18 < SEQUENCE_LENGTH; i++) {
        x[i + 18] = x[i + 7] ^ x[i];
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i];
    }

    for (int f = 0; f < FRAME_CHIPS; f++) {
        int zi = x[(f + code_number) % SEQUENCE_LENGTH] ^ y[f];
        int zq = x[(f + code_number + QUARTER_SHIFT) % SEQUENCE_LENGTH] ^ y[(f + QUARTER_SHIFT) % SEQUENCE_LENGTH];
        scramble_i[f] = zi ? -1 : 1;
        scramble_q[f] = zq ? -1 : 1;
    }
}

static cplx scramble(long chip)
{
    int f = (int)(chip % FRAME_CHIPS);
    return cmake(scramble_i[f], scramble_q[f]);
}

/* Pilot q = (1 + j) S / 2 */
static cplx pilot(long chip)
{
    cplx code = scramble(chip);
    return cmake((code.re - code.im) / 2, (code.re + code.im) / 2);
}

/* Build the SF16 OVSF codes in the standard's index order */

static void build_ovsf(void)
{
    int codes[SPAN][SPAN];
    int length = 1;
    codes[0][0] = 1;
    while (length < SPAN) {
        int next[SPAN][SPAN];
        for (int k = 0; k < length; k++) {
            for (int i = 0; i < length; i++) {
                next[2 * k][i] = codes[k][i];
                next[2 * k][i + length] = codes[k][i];
                next[2 * k + 1][i] = codes[k][i];
                next[2 * k + 1][i + length] = -codes[k][i];
            }
        }
        length *= 2;
        memcpy(codes, next, sizeof codes);
    }
    memcpy(ovsf, codes, sizeof ovsf);
}

/* Estimator */

#define LAG_SPAN 16
#define LAG_ADDRESSES 256

static cplx estimate_lag[LAG_ADDRESSES];
static cplx estimate_tap[TAPS];

/* Lag word w = 16 d + 4 s + r is kept unless d = 0 and s > r */
static int lag_kept(int word)
{
    int d = word / 16;
    int s = (word / 4) % 4;
    int r = word % 4;
    return d > 0 || s <= r;
}

static int first_block_of_estimate(long block)
{
    return block == 0 || block == 2 || (block >= 10 && block % 10 == 4);
}

static int block_swept(long block)
{
    if (block == 0)
        return 1;
    if (block < 10)
        return block >= 2;
    return block % 10 >= 4;
}

static void check_word(i64 value, long block, const char *kind, int address)
{
    if (value > (((i64)1 << (ACC_W - 1)) - 1) || value < -((i64)1 << (ACC_W - 1))) {
        fprintf(stderr, "ceq_model: estimate %s word %d overflows 24 bits after block %ld (%lld)\n", kind, address, block, (long long)value);
        exit(3);
    }
}

static void track(i64 *peak, cplx value)
{
    if (iabs(value.re) > *peak)
        *peak = iabs(value.re);
    if (iabs(value.im) > *peak)
        *peak = iabs(value.im);
}

static void dump_word(FILE *file, long block, char kind, int address, cplx value)
{
    fprintf(file, "%04lx %c %02x %06llx%06llx\n", block, kind, address,
            (unsigned long long)field(value.im, 24), (unsigned long long)field(value.re, 24));
}

static void estimate_block(long block)
{
    long start = block * CHIPS_PER_BLOCK;
    cplx taps[TAPS];
    cplx lags[LAG_ADDRESSES];
    int first = first_block_of_estimate(block);

    /* Correlate with the pilot */
    for (int s = 0; s < 4; s++) {
        for (int o = 0; o < SPAN; o++) {
            cplx sum = cmake(0, 0);
            for (int c = 0; c < CHIPS_PER_BLOCK; c++) {
                int sample_chip = c - 8 + o;
                cplx product;
                if (sample_chip < 0 || sample_chip >= CHIPS_PER_BLOCK)
                    continue;
                product = cmul(samples[start + sample_chip][s], cconj(pilot(start + c)));
                sum.re += product.re;
                sum.im += product.im;
            }
            taps[SPAN * s + o] = sum;
        }
    }

    /* Correlate the four streams at chip lags 0 to 15 */
    for (int word = 0; word < LAG_ADDRESSES; word++) {
        int d = word / 16;
        int s = (word / 4) % 4;
        int r = word % 4;
        cplx sum = cmake(0, 0);
        if (!lag_kept(word))
            continue;
        for (int c = 0; c + d < CHIPS_PER_BLOCK; c++) {
            cplx product = cmul(samples[start + c][s], cconj(samples[start + c + d][r]));
            sum.re += product.re;
            sum.im += product.im;
        }
        if (sum.re > ((i64)1 << 23) - 1 || sum.re < -((i64)1 << 23) || sum.im > ((i64)1 << 23) - 1 || sum.im < -((i64)1 << 23))
            range.block_clipped++;
        sum = csat(sum, ACC_W, NULL);
        track(&range.block_lag, sum);
        lags[word] = crnd(sum, LAG_BLOCK_SHIFT);
    }

    /* Add into the estimate by read-modify-write */
    for (int index = 0; index < TAPS; index++) {
        if (first)
            estimate_tap[index] = cmake(0, 0);
        estimate_tap[index].re += taps[index].re;
        estimate_tap[index].im += taps[index].im;
        check_word(estimate_tap[index].re, block, "tap", index);
        check_word(estimate_tap[index].im, block, "tap", index);
        track(&range.estimate_tap, estimate_tap[index]);
        if (dump_block)
            dump_word(dump_block, block, 'H', index, taps[index]);
        if (dump_est)
            dump_word(dump_est, block, 'H', index, estimate_tap[index]);
    }
    for (int word = 0; word < LAG_ADDRESSES; word++) {
        if (!lag_kept(word))
            continue;
        if (first)
            estimate_lag[word] = cmake(0, 0);
        estimate_lag[word].re += lags[word].re;
        estimate_lag[word].im += lags[word].im;
        check_word(estimate_lag[word].re, block, "lag", word);
        check_word(estimate_lag[word].im, block, "lag", word);
        track(&range.estimate_lag, estimate_lag[word]);
        if (dump_block)
            dump_word(dump_block, block, 'R', word, lags[word]);
        if (dump_est)
            dump_word(dump_est, block, 'R', word, estimate_lag[word]);
    }
}

/* Solver */

typedef struct {
    char name[16];
    long load_step;
    int ok;
    cplx coef[TAPS];
    cplx chan[TAPS];
    cplx gain;
    cplx gain_amp;
} weights_t;

static cplx iterate[TAPS];
static cplx normal_lag[LAG_ADDRESSES];
static int exponent;
static int solve_count;
static long saturated_solves;

static i64 normalize(i64 v)
{
    if (exponent >= 0)
        return sat(rnd(v, exponent), 16);
    return sat(v * ((i64)1 << -exponent), 16);
}

static cplx normalize_word(cplx v)
{
    return cmake(normalize(v.re), normalize(v.im));
}

/* Whether normalizing either part of a word saturates */
static int normalize_clipped(cplx v)
{
    i64 parts[2] = {v.re, v.im};
    for (int k = 0; k < 2; k++) {
        i64 exact = exponent >= 0 ? rnd(parts[k], exponent) : parts[k] * ((i64)1 << -exponent);
        if (exact > 32767 || exact < -32768)
            return 1;
    }
    return 0;
}

static int msb(i64 v)
{
    int bit = -1;
    while (v) {
        v >>= 1;
        bit++;
    }
    return bit;
}

static int tap_index(int s, int o)
{
    return 32 * (s / 2) + 2 * o + s % 2;
}

/* Matrix entry L(s, r, m) from the normalized lag words, m from -15 to 15 */
static cplx entry(int s, int r, int m)
{
    if (m > 0)
        return normal_lag[16 * m + 4 * s + r];
    if (m < 0)
        return cconj(normal_lag[16 * -m + 4 * r + s]);
    if (s <= r)
        return normal_lag[4 * s + r];
    return cconj(normal_lag[4 * r + s]);
}

static void subtract_term(cplx *acc, cplx value, cplx w)
{
    cplx product = crnd(cmul(value, w), ITER_FRAC);
    track(&range.term, product);
    acc->re = sat(acc->re - product.re, ACC_W);
    acc->im = sat(acc->im - product.im, ACC_W);
    track(&range.acc, *acc);
}

static cplx scale_row(cplx acc, i64 reciprocal, int *saturated)
{
    return csat(crnd(cmake(acc.re * reciprocal, acc.im * reciprocal), RECIP_SHIFT), ITER_W, saturated);
}

/* One Gauss-Seidel sweep with the rows in pairs, each lag word serving both */
static void sweep_pairs(const cplx h[TAPS], const i64 reciprocal[4], int *saturated)
{
    for (int s = 0; s < 4; s++) {
        for (int o0 = 0; o0 < SPAN; o0 += 2) {
            int row0 = tap_index(s, o0);
            int row1 = tap_index(s, o0 + 1);
            cplx acc0 = h[row0];
            cplx acc1 = h[row1];

            for (int step = 1; step <= 4; step++) {
                int r = (s + step) % 4;
                for (int m = -o0 - 1; m <= 15 - o0; m++) {
                    cplx value = entry(s, r, m);
                    int column0 = o0 + m;
                    int column1 = o0 + 1 + m;
                    if (column0 >= 0 && column0 < SPAN && !(r == s && m == 0))
                        subtract_term(&acc0, value, iterate[tap_index(r, column0)]);
                    if (column1 >= 0 && column1 < SPAN && !(r == s && (m == 0 || m == -1)))
                        subtract_term(&acc1, value, iterate[tap_index(r, column1)]);
                }
            }

            iterate[row0] = scale_row(acc0, reciprocal[s], saturated);
            subtract_term(&acc1, entry(s, s, -1), iterate[row0]);
            iterate[row1] = scale_row(acc1, reciprocal[s], saturated);
            track(&range.iterate, iterate[row0]);
            track(&range.iterate, iterate[row1]);
        }
    }
}

/* Size of a tap: larger part plus half the smaller, nearly free of the carrier phase */
static i64 tap_size(cplx v)
{
    i64 re = iabs(v.re);
    i64 im = iabs(v.im);
    return re > im ? re + im / 2 : im + re / 2;
}

/* Zero the taps smaller than 6/16 of the largest */
static int zero_weak_taps(cplx h[TAPS], i64 *largest)
{
    int zeroed = 0;
    *largest = 0;
    for (int i = 0; i < TAPS; i++)
        if (tap_size(h[i]) > *largest)
            *largest = tap_size(h[i]);
    for (int i = 0; i < TAPS; i++) {
        if (16 * tap_size(h[i]) < 6 * *largest) {
            h[i] = cmake(0, 0);
            zeroed++;
        }
    }
    return zeroed;
}

static void dump_pair(int id, const char *tag, int index, cplx value, int width)
{
    int digits = (width + 3) / 4;
    fprintf(dump_solve, "%d %s %02x %0*llx%0*llx\n", id, tag, index, digits, (unsigned long long)field(value.im, width), digits,
            (unsigned long long)field(value.re, width));
}

static void solve(int sweeps, int first_weights, long load_step, const char *name, weights_t *result)
{
    int id = solve_count++;
    cplx h[TAPS];
    i64 loaded_diagonal[4];
    i64 reciprocal[4];
    i64 diagonal = estimate_lag[0].re;
    i64 load;
    i64 largest = 0;
    int zeroed = 0;
    int saturated = 0;

    snprintf(result->name, sizeof result->name, "%s", name);
    result->load_step = load_step;
    result->ok = 0;
    if (dump_solve)
        fprintf(dump_solve, "%d %s load %04lx\n", id, name, load_step);

    /* Take the largest diagonal and its exponent */
    for (int s = 1; s < 4; s++)
        if (estimate_lag[5 * s].re > diagonal)
            diagonal = estimate_lag[5 * s].re;
    if (dump_solve)
        fprintf(dump_solve, "%d D 00 %06llx\n", id, (unsigned long long)field(diagonal, 24));
    if (diagonal <= 0) {
        memset(iterate, 0, sizeof iterate);
        saturated_solves++;
        if (dump_solve)
            fprintf(dump_solve, "%d status 00 failed\n", id);
        return;
    }
    exponent = msb(diagonal) - 14;

    /* Normalize the lag words and the taps */
    for (int word = 0; word < LAG_ADDRESSES; word++)
        normal_lag[word] = lag_kept(word) ? normalize_word(estimate_lag[word]) : cmake(0, 0);
    for (int i = 0; i < TAPS; i++) {
        int s = 2 * (i / 32) + i % 2;
        int o = (i % 32) / 2;
        h[i] = normalize_word(estimate_tap[SPAN * s + o]);
        if (normalize_clipped(estimate_tap[SPAN * s + o]))
            saturated = 1;
    }
    if (first_weights) {
        zeroed = zero_weak_taps(h, &largest);
        range.first_zeroed = zeroed;
        range.first_largest = largest;
    }

    /* Load each stream's diagonal and take its reciprocal */
    load = rnd(normalize(diagonal) * config.loading, 8);
    for (int s = 0; s < 4; s++) {
        loaded_diagonal[s] = normal_lag[5 * s].re + load;
        if (loaded_diagonal[s] < DIAG_FLOOR)
            loaded_diagonal[s] = DIAG_FLOOR;
        reciprocal[s] = ((i64)1 << 29) / loaded_diagonal[s];
    }
    if (dump_solve) {
        fprintf(dump_solve, "%d E 00 %02llx\n", id, (unsigned long long)field(exponent, 8));
        fprintf(dump_solve, "%d Dn 00 %04llx\n", id, (unsigned long long)field(normalize(diagonal), 16));
        for (int word = 0; word < LAG_ADDRESSES; word++)
            if (lag_kept(word))
                dump_pair(id, "R", word, normal_lag[word], 16);
        if (first_weights)
            fprintf(dump_solve, "%d T %02x %04llx\n", id, zeroed, (unsigned long long)largest);
        for (int i = 0; i < TAPS; i++)
            dump_pair(id, "h", i, h[i], 16);
        fprintf(dump_solve, "%d Ld 00 %05llx\n", id, (unsigned long long)load);
        for (int s = 0; s < 4; s++)
            fprintf(dump_solve, "%d d %02x %05llx\n", id, s, (unsigned long long)loaded_diagonal[s]);
        for (int s = 0; s < 4; s++)
            fprintf(dump_solve, "%d r %02x %05llx\n", id, s, (unsigned long long)reciprocal[s]);
    }

    /* Run the sweeps from the kept iterate */
    for (int sweep = 1; sweep <= sweeps; sweep++) {
        sweep_pairs(h, reciprocal, &saturated);
        if (dump_solve) {
            char tag[8];
            snprintf(tag, sizeof tag, "w%d", sweep);
            for (int i = 0; i < TAPS; i++)
                dump_pair(id, tag, i, iterate[i], 16);
        }
    }

    if (saturated) {
        memset(iterate, 0, sizeof iterate);
        saturated_solves++;
        if (dump_solve)
            fprintf(dump_solve, "%d status 00 saturated\n", id);
        return;
    }

    /* Form the coefficient and channel files */
    for (int i = 0; i < TAPS; i++) {
        result->coef[i] = csat(cconj(csat(crnd(iterate[i], COEF_SHIFT), COEF_W, NULL)), COEF_W, NULL);
        result->chan[i] = csat(crnd(h[i], CHAN_SHIFT), COEF_W, NULL);
    }

    /* Take the gain of the coefficient file to the channel file */
    result->gain = cmake(0, 0);
    for (int i = 0; i < TAPS; i++) {
        cplx product = cmul(result->coef[i], result->chan[i]);
        result->gain.re += product.re;
        result->gain.im += product.im;
    }
    result->gain_amp = csat(crnd(cmake(result->gain.re * config.amp, result->gain.im * config.amp), GAIN_SHIFT), GAIN_W, NULL);
    result->ok = 1;
    if (dump_solve) {
        for (int i = 0; i < TAPS; i++)
            dump_pair(id, "v", i, result->coef[i], 12);
        for (int i = 0; i < TAPS; i++)
            dump_pair(id, "g", i, result->chan[i], 12);
        fprintf(dump_solve, "%d G 00 %08llx%08llx\n", id,
                (unsigned long long)field(result->gain.im, 30), (unsigned long long)field(result->gain.re, 30));
        fprintf(dump_solve, "%d AG 00 %05llx%05llx\n", id,
                (unsigned long long)field(result->gain_amp.im, GAIN_W), (unsigned long long)field(result->gain_amp.re, GAIN_W));
        fprintf(dump_solve, "%d status 00 ok\n", id);
    }
}

/* Equalizer, despreader and regenerator */

static cplx coefficients[TAPS];
static cplx channel[TAPS];
static i64 amp_latched = AMP_RESET;
static cplx gain_latched = {GAIN_RESET, GAIN_RESET};
static long zero_last = -1;

static cplx *pass1_acc;
static cplx *pass2_acc;
static cplx *y1r;
static cplx *code_sum;
static cplx *output;
static long output_first;
static long output_last;

/* Accumulate one broadcast of sample chip j into the output chips j-7 to j+8 */
static void broadcast(cplx *acc, long chip, const cplx xe[4])
{
    for (int q = 0; q < SPAN; q++) {
        long output_chip = chip - 7 + q;
        int o = 15 - q;
        if (output_chip < FIRST_OUTPUT)
            continue;
        for (int s = 0; s < 4; s++) {
            cplx product = cmul(coefficients[tap_index(s, o)], xe[s]);
            acc[output_chip].re += product.re;
            acc[output_chip].im += product.im;
        }
    }
}

static void despread_symbol(long first_chip)
{
    cplx descrambled[SPAN];
    cplx decision[SPAN];

    for (int i = 0; i < SPAN; i++)
        descrambled[i] = cmul(y1r[first_chip + i], cconj(scramble(first_chip + i)));

    /* Take the transform and slice codes 1 to 15 */
    for (int k = 1; k < SPAN; k++) {
        cplx sum = cmake(0, 0);
        for (int i = 0; i < SPAN; i++) {
            sum.re += descrambled[i].re * ovsf[k][i];
            sum.im += descrambled[i].im * ovsf[k][i];
        }
        decision[k] = cmake(sum.re >= 0 ? 1 : -1, sum.im >= 0 ? 1 : -1);
    }

    /* Respread and rescramble */
    for (int i = 0; i < SPAN; i++) {
        cplx spread = cmake(0, 0);
        for (int k = 1; k < SPAN; k++) {
            spread.re += decision[k].re * ovsf[k][i];
            spread.im += decision[k].im * ovsf[k][i];
        }
        code_sum[first_chip + i] = cmul(spread, scramble(first_chip + i));
        if (dump_cs)
            fprintf(dump_cs, "%04lx %03llx\n", first_chip + i,
                    (unsigned long long)((field(code_sum[first_chip + i].im, 6) << 6) | field(code_sum[first_chip + i].re, 6)));
    }
}

static cplx code_sum_at(long chip)
{
    if (chip < FIRST_OUTPUT)
        return cmake(0, 0);
    return code_sum[chip];
}

static void clean_samples(long chip, cplx xc[4])
{
    for (int s = 0; s < 4; s++) {
        cplx regen = cmake(0, 0);
        cplx sub;
        int clipped = 0;
        for (int o = 0; o < SPAN; o++) {
            cplx product = cmul(channel[tap_index(s, o)], code_sum_at(chip + 8 - o));
            regen.re += product.re;
            regen.im += product.im;
        }
        if (iabs(regen.re) > range.regen)
            range.regen = iabs(regen.re);
        if (iabs(regen.im) > range.regen)
            range.regen = iabs(regen.im);
        sub = crnd(cmake(regen.re * amp_latched, regen.im * amp_latched), REGEN_SHIFT);
        if (iabs(sub.re) > range.sub)
            range.sub = iabs(sub.re);
        if (iabs(sub.im) > range.sub)
            range.sub = iabs(sub.im);
        xc[s] = csat(cmake(samples[chip][s].re - sub.re, samples[chip][s].im - sub.im), 8, &clipped);
        range.xc_clipped += clipped;
        if (dump_sub)
            fprintf(dump_sub, "%04lx %d %05llx%05llx\n", chip, s, (unsigned long long)field(sub.im, 20), (unsigned long long)field(sub.re, 20));
        if (dump_xc)
            fprintf(dump_xc, "%04lx %d %02llx%02llx\n", chip, s, (unsigned long long)field(xc[s].im, 8), (unsigned long long)field(xc[s].re, 8));
    }
}

static void finish_pass1(long chip)
{
    cplx y1 = cwrap(pass1_acc[chip], ACC_W);
    int clipped = 0;
    if (iabs(pass1_acc[chip].re) > range.y1)
        range.y1 = iabs(pass1_acc[chip].re);
    if (iabs(pass1_acc[chip].im) > range.y1)
        range.y1 = iabs(pass1_acc[chip].im);
    y1r[chip] = csat(crnd(y1, Y1R_SHIFT), OUT_W, &clipped);
    range.y1r_clipped += clipped;
    if (dump_y1)
        fprintf(dump_y1, "%04lx %06llx%06llx %05llx\n", chip, (unsigned long long)field(y1.im, 24), (unsigned long long)field(y1.re, 24),
                (unsigned long long)((field(y1r[chip].im, 10) << 10) | field(y1r[chip].re, 10)));
    if (chip % SPAN == SPAN - 1)
        despread_symbol(chip - (SPAN - 1));
}

static void finish_pass2(long chip)
{
    cplx y2 = cwrap(pass2_acc[chip], ACC_W);
    cplx add = code_sum_at(chip);
    cplx total;
    int clipped = 0;
    if (iabs(pass2_acc[chip].re) > range.y2)
        range.y2 = iabs(pass2_acc[chip].re);
    if (iabs(pass2_acc[chip].im) > range.y2)
        range.y2 = iabs(pass2_acc[chip].im);
    add = crnd(cmul(add, gain_latched), ADD_BACK_SHIFT);
    if (iabs(add.re) > range.add)
        range.add = iabs(add.re);
    if (iabs(add.im) > range.add)
        range.add = iabs(add.im);
    total = cwrap(cmake(y2.re + add.re, y2.im + add.im), ACC_W);

    /* Send zeros up to the end of the restart block's first symbol */
    if (chip <= zero_last) {
        output[chip] = cmake(0, 0);
    } else {
        output[chip] = csat(crnd(total, OUT_SHIFT), OUT_W, &clipped);
        range.out_clipped += clipped;
    }
    if (dump_y2)
        fprintf(dump_y2, "%04lx %06llx%06llx\n", chip, (unsigned long long)field(y2.im, 24), (unsigned long long)field(y2.re, 24));
    if (dump_u)
        fprintf(dump_u, "%04lx %06llx%06llx\n", chip, (unsigned long long)field(add.im, 24), (unsigned long long)field(add.re, 24));
    if (dump_out)
        fprintf(dump_out, "%04lx %05llx\n", chip, (unsigned long long)((field(output[chip].im, 10) << 10) | field(output[chip].re, 10)));
    if (output_first < 0)
        output_first = chip;
    output_last = chip;
}

/* Solve schedule */

static weights_t *weights;
static int weights_count;

static void run_estimates_and_solves(void)
{
    long blocks = chip_count / CHIPS_PER_BLOCK;
    int slot_sweeps = config.sweeps == 0 ? 1 : (config.sweeps > MAX_SWEEPS ? MAX_SWEEPS : config.sweeps);

    weights = calloc(blocks / 10 + 2, sizeof *weights);
    if (!weights)
        die("out of memory");
    weights_count = 0;
    for (long block = 0; block < blocks; block++) {
        if (!block_swept(block))
            continue;
        estimate_block(block);
        if (block == 0) {
            solve(FIRST_SWEEPS, 1, FIRST_STEP, "block0", &weights[weights_count++]);
        } else if (block % 10 == 9) {
            long slot = block / 10;
            char name[32];
            snprintf(name, sizeof name, "slot%ld", slot);
            solve(slot_sweeps, 0, CHIPS_PER_BLOCK * (10 * slot + 15) - 8, name, &weights[weights_count++]);
        }
    }
}

/* Chip steps */

static void run_chip_steps(void)
{
    int next_load = 0;
    long last_step = chip_count - 1 - CHIPS_PER_BLOCK;

    pass1_acc = calloc(chip_count + SPAN, sizeof *pass1_acc);
    pass2_acc = calloc(chip_count + SPAN, sizeof *pass2_acc);
    y1r = calloc(chip_count + SPAN, sizeof *y1r);
    code_sum = calloc(chip_count + SPAN, sizeof *code_sum);
    output = calloc(chip_count + SPAN, sizeof *output);
    if (!pass1_acc || !pass2_acc || !y1r || !code_sum || !output)
        die("out of memory");
    output_first = -1;
    output_last = -1;

    /*
     * Find the restart block of the first accepted load. An accepted first
     * load point is a normal start, not a drop, so nothing is zeroed then.
     */
    zero_last = chip_count;
    for (int index = 0; index < weights_count; index++) {
        if (weights[index].ok) {
            zero_last = CHIPS_PER_BLOCK * ((weights[index].load_step + 8) / CHIPS_PER_BLOCK) + SPAN - 1;
            if (weights[index].load_step == FIRST_STEP)
                zero_last = -1;
            break;
        }
    }

    for (long step = FIRST_STEP; step <= last_step; step++) {
        long pass2_chip = step - PASS2_LAG;

        /* Load new weights before the step */
        while (next_load < weights_count && weights[next_load].load_step <= step) {
            if (weights[next_load].ok) {
                memcpy(coefficients, weights[next_load].coef, sizeof coefficients);
                memcpy(channel, weights[next_load].chan, sizeof channel);
                amp_latched = config.amp;
                gain_latched = weights[next_load].gain_amp;
            }
            next_load++;
        }

        /* Pass 1 on raw samples */
        broadcast(pass1_acc, step, samples[step]);
        if (step - 7 >= FIRST_OUTPUT)
            finish_pass1(step - 7);

        /* Pass 2 on cleaned samples */
        if (pass2_chip >= FIRST_STEP) {
            cplx xc[4];
            clean_samples(pass2_chip, xc);
            broadcast(pass2_acc, pass2_chip, xc);
            if (pass2_chip - 7 >= FIRST_OUTPUT)
                finish_pass2(pass2_chip - 7);
        }
    }
}

/* Output files */

static FILE *open_dump(const char *folder, const char *name)
{
    char path[4096];
    FILE *file;
    snprintf(path, sizeof path, "%s/%s", folder, name);
    file = fopen(path, "w");
    if (!file)
        die("cannot write a dump file");
    return file;
}

static void write_chips(const char *folder, const char *title)
{
    char path[4096];
    FILE *file;
    snprintf(path, sizeof path, "%s/chips.hex", folder);
    file = fopen(path, "w");
    if (!file)
        die("cannot write chips.hex");
    fprintf(file, "%s\n", title);
    if (output_first >= 0)
        for (long chip = output_first; chip <= output_last; chip++)
            fprintf(file, "%05llx\n", (unsigned long long)((field(output[chip].im, 10) << 10) | field(output[chip].re, 10)));
    fclose(file);
}

static void usage(void)
{
    fprintf(stderr, "usage: ceq_model [-d DUMP_DIR] [-o OUT_DIR] [-t TITLE] [-s] CASE_DIR\n");
    exit(1);
}

int main(int argc, char **argv)
{
    const char *dump_folder = NULL;
    const char *out_folder = NULL;
    const char *title = "// generated by model/ceq_model";
    const char *case_folder = NULL;
    int print_ranges = 0;

    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "-d") == 0 && i + 1 < argc)
            dump_folder = argv[++i];
        else if (strcmp(argv[i], "-o") == 0 && i + 1 < argc)
            out_folder = argv[++i];
        else if (strcmp(argv[i], "-t") == 0 && i + 1 < argc)
            title = argv[++i];
        else if (strcmp(argv[i], "-s") == 0)
            print_ranges = 1;
        else if (argv[i][0] == '-' || case_folder)
            usage();
        else
            case_folder = argv[i];
    }
    if (!case_folder)
        usage();
    if (!out_folder)
        out_folder = case_folder;

    range.first_zeroed = -1;
    read_config(case_folder);
    read_samples(case_folder);
    build_scrambling_code(config.code);
    build_ovsf();

    /*
     * Dump lines, every value hex with Q above I in one field.
     * block.txt "block kind index sum" holds each swept block's own sums: kind H is
     * channel tap H[s][o] at index 16 s + o (u_dec_ram 128 + index for I, 192 + index
     * for Q), kind R is lag word w at u_est_ram address w after sat(., 24) and rnd(., 4).
     * est.txt has the same lines for the estimate after the read-modify-write.
     * solve.txt "solve tag index value", per solve in order: the header line "load step",
     * D (24 bits), then either "status failed" or E, Dn, R (normalized lag word at its
     * address), T (block-0 solve only: the count of zeroed taps as the index and the
     * largest tap part as the value), h (normalized taps after the zeroing, by unknown i = 32 a + 2 o + p),
     * Ld, d and r per stream, w<sweep> (iterate after each sweep), then v, g, G, AG and
     * "status ok", or "status saturated".
     * y1.txt "chip y1 y1r", cs.txt "chip cs", sub.txt and xc.txt "chip sample value",
     * y2.txt, u.txt and out.txt "chip value", code.txt "frame chip ZQ<<1|ZI" with 1 for -1.
     */
    if (dump_folder) {
        dump_block = open_dump(dump_folder, "block.txt");
        dump_est = open_dump(dump_folder, "est.txt");
        dump_solve = open_dump(dump_folder, "solve.txt");
        dump_y1 = open_dump(dump_folder, "y1.txt");
        dump_cs = open_dump(dump_folder, "cs.txt");
        dump_sub = open_dump(dump_folder, "sub.txt");
        dump_xc = open_dump(dump_folder, "xc.txt");
        dump_y2 = open_dump(dump_folder, "y2.txt");
        dump_u = open_dump(dump_folder, "u.txt");
        dump_out = open_dump(dump_folder, "out.txt");
        dump_code = open_dump(dump_folder, "code.txt");
        for (int f = 0; f < FRAME_CHIPS; f++)
            fprintf(dump_code, "%04x %d\n", f, (scramble_q[f] < 0) << 1 | (scramble_i[f] < 0));
    }

    /* Stay idle without the run bit */
    if (config.run) {
        run_estimates_and_solves();
        run_chip_steps();
    }
    write_chips(out_folder, title);

    if (print_ranges) {
        printf("config run %d N %d L %d S %d Amp %d\n", config.run, config.code, config.loading, config.sweeps, config.amp);
        printf("chips %ld outputs %ld to %ld\n", chip_count, output_first, output_last);
        printf("solves %d failed or saturated %ld\n", solve_count, saturated_solves);
        printf("max block sum %lld clipped %ld estimate tap %lld lag %lld\n", (long long)range.block_lag, range.block_clipped,
               (long long)range.estimate_tap, (long long)range.estimate_lag);
        printf("max iterate %lld acc %lld term %lld\n", (long long)range.iterate, (long long)range.acc, (long long)range.term);
        printf("first weights zeroed %d of 64 taps below 6/16 of T %lld\n", range.first_zeroed, (long long)range.first_largest);
        for (int index = 0; index < weights_count; index++) {
            if (weights[index].ok)
                printf("load %s at %ld G %lld %lld AG %lld %lld\n", weights[index].name, weights[index].load_step,
                       (long long)weights[index].gain.re, (long long)weights[index].gain.im,
                       (long long)weights[index].gain_amp.re, (long long)weights[index].gain_amp.im);
            else
                printf("load %s at %ld rejected\n", weights[index].name, weights[index].load_step);
        }
        if (config.run && zero_last >= chip_count)
            printf("first weights none, every output chip zero\n");
        else if (config.run && zero_last < 0)
            printf("first weights block 2, no zero chips\n");
        else if (config.run)
            printf("first weights block %ld, zero chips 512 to %ld\n", (zero_last + 1 - SPAN) / CHIPS_PER_BLOCK, zero_last);
        printf("max y1 %lld y2 %lld r_s %lld sub %lld u %lld\n", (long long)range.y1, (long long)range.y2, (long long)range.regen,
               (long long)range.sub, (long long)range.add);
        printf("clipped y1r %ld xc %ld out %ld\n", range.y1r_clipped, range.xc_clipped, range.out_clipped);
    }
    return 0;
}
