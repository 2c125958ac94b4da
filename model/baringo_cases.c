/* Baringo-MTI model driver: test case generator, case files, debug print and self-checks */
#include "baringo_model.h"

#include <float.h>
#include <inttypes.h>
#include <math.h>
#include <stdarg.h>
#include <stdlib.h>
#include <string.h>

#define MAX_FILLS 128
#define MAX_PAIRS 1024
#define NOTE_SIZE 200
#define PHASES_DEFAULT 4

static const char *const case_names[] = {
    "normal", "race", "ties", "neighbours", "workload", "latency", "reset", "sweep", "extremes"
};
#define CASE_COUNT ((int)(sizeof case_names / sizeof case_names[0]))

/* random numbers (splitmix64, so the cases are the same on every host) */

static uint64_t rng_state;

static void rng_seed(uint64_t seed)
{
    rng_state = seed;
}

static uint64_t rng_next(void)
{
    uint64_t z = (rng_state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

static double rng_unit(void)
{
    return (double)(rng_next() >> 11) * 0x1p-53;
}

static double rng_range(double low, double high)
{
    return low + (high - low) * rng_unit();
}

static int rng_int(int count)
{
    return (int)(rng_next() % (uint64_t)count);
}

static int64_t rng_span(int64_t low, int64_t high)
{
    return low + (int64_t)(rng_next() % (uint64_t)(high - low + 1));
}

/* test case container */

typedef struct {
    const char *name;
    uint64_t seed;
    int used[64][2];
    int fill_order[64][2];
    bm_slot_words words[64][2];
    bm_subtriangle sub[64][2];
    int fill_count;
    int fill_slot[MAX_FILLS], fill_version[MAX_FILLS];
    int pair_count;
    bm_request request[MAX_PAIRS];
    bm_result expect[MAX_PAIRS][2];
    char note[MAX_PAIRS][NOTE_SIZE];
    int ties, near_ties, differ;
} test_case;

static test_case current;
static int tie_features_covered;
static uint32_t next_ray_id;

static void case_begin(test_case *tc, const char *name, uint64_t seed)
{
    memset(tc, 0, sizeof *tc);
    tc->name = name;
    tc->seed = seed;
    rng_seed(seed);
    next_ray_id = (uint32_t)(rng_next() & 0xfffff);
}

/* Unused bits are random, so a wrong field slice in the design shows up. */
static void case_fill(test_case *tc, int slot, int version, const bm_subtriangle *sub)
{
    int beat, word;

    for (beat = 0; beat < 10; beat++)
        for (word = 0; word < BM_BEAT_WORDS; word++)
            tc->words[slot][version].beat[beat][word] = (uint32_t)rng_next();
    bm_pack_subtriangle(sub, &tc->words[slot][version]);
    bm_unpack_subtriangle(&tc->words[slot][version], &tc->sub[slot][version]);
    if (!tc->used[slot][version]) {
        tc->used[slot][version] = 1;
        tc->fill_slot[tc->fill_count] = slot;
        tc->fill_version[tc->fill_count] = version;
        tc->fill_count++;
    }
}

static void case_order_fills(test_case *tc)
{
    int slots[MAX_FILLS], versions[MAX_FILLS], count = 0, version, k;

    /* every version A fill ahead of every version B fill */
    for (version = 0; version < 2; version++)
        for (k = 0; k < tc->fill_count; k++)
            if (tc->fill_version[k] == version) {
                slots[count] = tc->fill_slot[k];
                versions[count] = version;
                count++;
            }
    memcpy(tc->fill_slot, slots, sizeof slots);
    memcpy(tc->fill_version, versions, sizeof versions);
}

static int evaluate_pair(const test_case *tc, const bm_request *request, int version, bm_pair_eval *eval)
{
    int slot = request->slot;

    if (version == 1 && !tc->used[slot][1])
        version = 0;
    if (!tc->used[slot][version])
        return -1;
    bm_evaluate(request, &tc->sub[slot][version], PHASES_DEFAULT, eval);
    return 0;
}

static int case_add_pair(test_case *tc, const bm_request *request, const char *note)
{
    static bm_pair_eval eval;
    int index = tc->pair_count;
    int version;

    if (index >= MAX_PAIRS) {
        fprintf(stderr, "case %s: too many pairs\n", tc->name);
        exit(2);
    }
    tc->request[index] = *request;
    tc->request[index].ray_id = next_ray_id;
    next_ray_id = (next_ray_id + 1 + (uint32_t)rng_int(5)) & 0xfffff;
    for (version = 0; version < 2; version++) {
        if (evaluate_pair(tc, &tc->request[index], version, &eval) != 0) {
            fprintf(stderr, "case %s: pair %d on an empty slot\n", tc->name, index);
            exit(2);
        }
        tc->expect[index][version] = eval.result;
    }
    snprintf(tc->note[index], NOTE_SIZE, "%s", note ? note : "");
    tc->pair_count++;
    return index;
}

/* hex files */

static void format_hex(const uint32_t *words, int bits, char *out)
{
    int digits = bits / 4, k;

    for (k = 0; k < digits; k++) {
        int nibble = (int)bm_get_bits(words, 4 * (digits - 1 - k), 4);
        out[k] = "0123456789abcdef"[nibble];
    }
    out[digits] = 0;
}

static int parse_hex(const char *text, uint32_t *words, int bits)
{
    int digits = bits / 4, k;

    memset(words, 0, (size_t)((bits + 31) / 32) * sizeof words[0]);
    for (k = 0; k < digits; k++) {
        int c = text[k], nibble;
        if (c >= '0' && c <= '9')
            nibble = c - '0';
        else if (c >= 'a' && c <= 'f')
            nibble = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            nibble = c - 'A' + 10;
        else
            return -1;
        bm_set_bits(words, 4 * (digits - 1 - k), 4, (uint64_t)nibble);
    }
    while (text[k] == ' ' || text[k] == '\t' || text[k] == '\r' || text[k] == '\n')
        k++;
    return text[k] == 0 ? 0 : -1;
}

static FILE *open_generated(const char *dir, const char *name, const char *suffix, const test_case *tc)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s.%s", dir, name, suffix);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        exit(2);
    }
    fprintf(file, "// generated by model/baringo_cases.c from case %s, seed 0x%08" PRIx64 "; do not edit\n",
            tc->name, tc->seed);
    return file;
}

static void describe_result(char *out, size_t size, const bm_result *result)
{
    if (result->hit)
        snprintf(out, size, "hit t %.9g idx %d%s u %" PRIu32 " v %" PRIu32, (double)bm_ffrom(result->t),
                 result->index, result->back ? " back" : "", result->u, result->v);
    else
        snprintf(out, size, "miss");
}

static void case_write(const test_case *tc, const char *dir)
{
    char hex[BM_FILL_BITS / 4 + 1], text_a[128], text_b[128];
    uint32_t fill[BM_FILL_WORDS], pair[BM_PAIR_WORDS], words[BM_REQ_WORDS], result[BM_RES_WORDS];
    FILE *file;
    int k, beat, word;

    file = open_generated(dir, tc->name, "count.hex", tc);
    fprintf(file, "%04x%04x\n", tc->fill_count, tc->pair_count);
    fclose(file);

    file = open_generated(dir, tc->name, "fill.hex", tc);
    for (k = 0; k < tc->fill_count; k++) {
        int slot = tc->fill_slot[k], version = tc->fill_version[k];
        memset(fill, 0, sizeof fill);
        for (beat = 0; beat < 10; beat++)
            for (word = 0; word < BM_BEAT_WORDS; word++)
                fill[beat * BM_BEAT_WORDS + word] = tc->words[slot][version].beat[beat][word];
        bm_set_bits(fill, 2560, 6, (uint64_t)slot);
        bm_set_bits(fill, 2566, 2, (uint64_t)version);
        format_hex(fill, BM_FILL_BITS, hex);
        fprintf(file, "%s\n", hex);
    }
    fclose(file);

    file = open_generated(dir, tc->name, "pair.hex", tc);
    for (k = 0; k < tc->pair_count; k++) {
        memset(pair, 0, sizeof pair);
        bm_pack_request(&tc->request[k], words);
        for (word = 0; word < BM_REQ_WORDS; word++)
            pair[word] = words[word];
        bm_pack_result(&tc->expect[k][0], result);
        bm_set_bits(pair, 288, 32, result[0]);
        bm_set_bits(pair, 320, 32, result[1]);
        bm_set_bits(pair, 352, 32, result[2]);
        bm_pack_result(&tc->expect[k][1], result);
        bm_set_bits(pair, 384, 32, result[0]);
        bm_set_bits(pair, 416, 32, result[1]);
        bm_set_bits(pair, 448, 32, result[2]);
        format_hex(pair, BM_PAIR_BITS, hex);
        fprintf(file, "%s\n", hex);
    }
    fclose(file);

    file = open_generated(dir, tc->name, "notes.txt", tc);
    fprintf(file, "// pair, ray ID, slot, expected result with version A, with version B where the slot has one, note\n");
    for (k = 0; k < tc->pair_count; k++) {
        int slot = tc->request[k].slot;
        describe_result(text_a, sizeof text_a, &tc->expect[k][0]);
        describe_result(text_b, sizeof text_b, &tc->expect[k][1]);
        fprintf(file, "%3d  0x%05" PRIx32 "  slot %2d  A: %s", k, tc->request[k].ray_id, slot, text_a);
        if (tc->used[slot][1])
            fprintf(file, "  B: %s", text_b);
        if (tc->note[k][0])
            fprintf(file, "  %s", tc->note[k]);
        fprintf(file, "\n");
    }
    fclose(file);
}

static void case_summary(const test_case *tc)
{
    int hits = 0, k, b_fills = 0;

    for (k = 0; k < tc->pair_count; k++)
        hits += tc->expect[k][0].hit;
    for (k = 0; k < tc->fill_count; k++)
        b_fills += tc->fill_version[k];
    printf("%-10s %3d fills (%d version B), %3d pairs, version A: %3d hits %3d misses, %d exact ties, %d near-ties",
           tc->name, tc->fill_count, b_fills, tc->pair_count, hits, tc->pair_count - hits, tc->ties, tc->near_ties);
    if (b_fills)
        printf(", version B changes %d of the pairs on its slots", tc->differ);
    printf("\n");
    if (strcmp(tc->name, "ties") == 0) {
        static const char *const names[] = {
            "even beats odd", "odd beats even", "even beats even", "odd beats odd", "lower index walked later",
            "same strip", "same phase of 2", "same phase of 3", "same phase of 4", "other phase of 3",
            "other phase of 4", "three or more tied"
        };
        int feature;
        printf("%-10s tie patterns covered:", "");
        for (feature = 0; feature < 12; feature++)
            printf("%s %s%s", feature ? "," : "", (tie_features_covered >> feature) & 1 ? "" : "NOT ", names[feature]);
        printf("\n");
    }
}

/* geometry helpers */

static void cross3(const double a[3], const double b[3], double out[3])
{
    out[0] = a[1] * b[2] - a[2] * b[1];
    out[1] = a[2] * b[0] - a[0] * b[2];
    out[2] = a[0] * b[1] - a[1] * b[0];
}

static double length3(const double a[3])
{
    return sqrt(a[0] * a[0] + a[1] * a[1] + a[2] * a[2]);
}

static void random_unit(double out[3])
{
    double norm;
    int k;

    do {
        for (k = 0; k < 3; k++)
            out[k] = rng_range(-1.0, 1.0);
        norm = length3(out);
    } while (norm > 1.0 || norm < 0.2);
    for (k = 0; k < 3; k++)
        out[k] /= norm;
}

static int clamp_scalar(double value)
{
    long rounded = lround(value);
    return rounded < 0 ? 0 : rounded > 2047 ? 2047 : (int)rounded;
}

/* smooth height field from a few bumps, with optional noise */
static void random_scalars(uint16_t scalar[BM_SCALARS], double noise)
{
    double level = rng_range(300.0, 1700.0);
    double bump_u[4], bump_v[4], bump_r[4], bump_a[4];
    int bumps = 1 + rng_int(4), i, j, k;

    for (k = 0; k < bumps; k++) {
        bump_u[k] = rng_unit();
        bump_v[k] = rng_unit();
        bump_r[k] = rng_range(0.15, 0.6);
        bump_a[k] = rng_range(-700.0, 700.0);
    }
    for (j = 0; j <= 16; j++)
        for (i = 0; i + j <= 16; i++) {
            double u = i / 16.0, v = j / 16.0, value = level;
            for (k = 0; k < bumps; k++) {
                double du = u - bump_u[k], dv = v - bump_v[k];
                double fall = 1.0 - (du * du + dv * dv) / (bump_r[k] * bump_r[k]);
                if (fall > 0)
                    value += bump_a[k] * fall;
            }
            value += noise * rng_range(-1.0, 1.0);
            scalar[bm_scalar_number(i, j)] = (uint16_t)clamp_scalar(value);
        }
}

static void make_realistic(bm_subtriangle *sub)
{
    double center[3], corner[3][3], edge1[3], edge2[3], normal[3], jitter[3];
    double size = rng_range(0.3, 3.0), height, area;
    double noise_choice[3] = { 0.0, 40.0, 400.0 };
    int c, k;

    for (k = 0; k < 3; k++)
        center[k] = rng_range(-8.0, 8.0);
    do {
        for (c = 0; c < 3; c++)
            for (k = 0; k < 3; k++)
                corner[c][k] = center[k] + size * rng_range(-1.0, 1.0);
        for (k = 0; k < 3; k++) {
            edge1[k] = corner[1][k] - corner[0][k];
            edge2[k] = corner[2][k] - corner[0][k];
        }
        cross3(edge1, edge2, normal);
        area = length3(normal);
    } while (area < 0.4 * size * size);
    for (k = 0; k < 3; k++)
        normal[k] /= area;

    height = size * rng_range(0.03, 0.3);
    for (c = 0; c < 3; c++) {
        random_unit(jitter);
        for (k = 0; k < 3; k++) {
            sub->base[c][k] = (float)corner[c][k];
            sub->direction[c][k] = (float)(height * (normal[k] + 0.25 * jitter[k]));
        }
    }
    random_scalars(sub->scalar, noise_choice[rng_int(3)]);
}

/* surface point at barycentric (1 - w1 - w2, w1, w2), displaced by the nearest vertex's scalar */
static void surface_point(const bm_subtriangle *sub, double w1, double w2, double out[3])
{
    double w[3];
    int i = (int)lround(16.0 * w1), j = (int)lround(16.0 * w2), c, k;
    double s;

    if (i < 0) i = 0;
    if (j < 0) j = 0;
    if (i > 16) i = 16;
    if (i + j > 16) j = 16 - i;
    s = sub->scalar[bm_scalar_number(i, j)] / 2047.0;
    w[0] = 1.0 - w1 - w2;
    w[1] = w1;
    w[2] = w2;
    for (k = 0; k < 3; k++) {
        out[k] = 0.0;
        for (c = 0; c < 3; c++)
            out[k] += w[c] * ((double)sub->base[c][k] + s * (double)sub->direction[c][k]);
    }
}

/* shears and axis order from an FP32 direction (watertight ray/triangle intersection) */
static void set_direction(bm_request *request, const float direction[3])
{
    int kz = 0, kx, ky, k;

    for (k = 1; k < 3; k++)
        if (fabsf(direction[k]) > fabsf(direction[kz]))
            kz = k;
    kx = (kz + 1) % 3;
    ky = (kx + 1) % 3;
    if (direction[kz] < 0.0f) {
        int swap = kx;
        kx = ky;
        ky = swap;
    }
    request->axis[0] = kx;
    request->axis[1] = ky;
    request->axis[2] = kz;
    request->shear[0] = direction[kx] / direction[kz];
    request->shear[1] = direction[ky] / direction[kz];
    request->shear[2] = 1.0f / direction[kz];
}

static void point_ray(bm_request *request, const double target[3], const double unit[3], double distance, double speed)
{
    float direction[3];
    int k;

    for (k = 0; k < 3; k++) {
        request->origin[k] = (float)(target[k] - distance * unit[k]);
        direction[k] = (float)(unit[k] * speed);
    }
    set_direction(request, direction);
}

/* A realistic ray at a subtriangle: about two thirds are aimed inside it, and the
 * interval is sometimes cut just before or after the surface. */
static const char *realistic_ray(const bm_subtriangle *sub, int slot, bm_request *request)
{
    double target[3], unit[3], w1, w2, distance, speed, t_target;
    int inside = rng_unit() < 0.68, mode;
    const char *kind = "";

    if (inside) {
        do {
            w1 = rng_unit();
            w2 = rng_unit();
        } while (w1 + w2 > 1.0);
    } else {
        do {
            w1 = rng_range(-0.6, 1.6);
            w2 = rng_range(-0.6, 1.6);
        } while (w1 > -0.05 && w2 > -0.05 && w1 + w2 < 1.05);
    }
    surface_point(sub, w1, w2, target);
    random_unit(unit);
    distance = rng_range(0.5, 24.0);
    speed = rng_range(0.25, 4.0);
    memset(request, 0, sizeof *request);
    request->slot = slot;
    request->tmin = 0.0f;
    request->tmax = INFINITY;

    mode = rng_int(20);
    t_target = distance / speed;
    if (mode < 11) {
        kind = "";
    } else if (mode < 13) {
        request->tmax = (float)(t_target * rng_range(0.2, 0.9));
        kind = "tmax before the surface";
    } else if (mode < 15) {
        request->tmin = (float)(t_target * rng_range(1.1, 1.6));
        kind = "tmin past the surface";
    } else if (mode < 17) {
        request->tmin = (float)(t_target * rng_range(0.9, 0.99));
        request->tmax = (float)(t_target * rng_range(1.01, 1.1));
        kind = "narrow interval";
    } else if (mode < 18) {
        request->tmax = (float)(t_target * 1e6);
        request->tmin = -0.0f;
        kind = "large finite tmax";
    } else {
        /* surface behind the origin, reached at negative t */
        distance = -distance;
        request->tmin = -INFINITY;
        request->tmax = rng_int(2) ? INFINITY : 0.0f;
        kind = "negative t";
    }
    point_ray(request, target, unit, distance, speed);
    return kind;
}

static void shuffle_slots(int *slots, int count)
{
    int all[64], k;

    for (k = 0; k < 64; k++)
        all[k] = k;
    for (k = 63; k > 0; k--) {
        int other = rng_int(k + 1), swap = all[k];
        all[k] = all[other];
        all[other] = swap;
    }
    memcpy(slots, all, (size_t)count * sizeof slots[0]);
}

static void note_ties(test_case *tc, int pair)
{
    static bm_pair_eval eval;
    char text[NOTE_SIZE];
    int used, k;

    evaluate_pair(tc, &tc->request[pair], 0, &eval);
    if (eval.winner < 0 || eval.tie_count == 0)
        return;
    tc->ties++;
    used = snprintf(text, sizeof text, "exact tie: %d (cycle %d) beats", eval.winner, eval.micro[eval.winner].cycle);
    for (k = 0; k < eval.tie_count && used < NOTE_SIZE - 24; k++)
        used += snprintf(text + used, sizeof text - (size_t)used, " %d (cycle %d)", eval.tie_index[k],
                         eval.micro[eval.tie_index[k]].cycle);
    if (tc->note[pair][0] == 0)
        snprintf(tc->note[pair], NOTE_SIZE, "%s", text);
}

/* cases of realistic traffic */

static void build_realistic(test_case *tc, const char *name, uint64_t seed, int slot_count, int pair_count)
{
    bm_subtriangle sub;
    bm_request request;
    int slots[64], k;

    case_begin(tc, name, seed);
    shuffle_slots(slots, slot_count);
    for (k = 0; k < slot_count; k++) {
        make_realistic(&sub);
        case_fill(tc, slots[k], 0, &sub);
    }
    for (k = 0; k < pair_count; k++) {
        int slot = slots[rng_int(slot_count)];
        const char *kind = realistic_ray(&tc->sub[slot][0], slot, &request);
        int pair = case_add_pair(tc, &request, kind);
        note_ties(tc, pair);
    }
    case_order_fills(tc);
}

static void build_latency(test_case *tc)
{
    static bm_pair_eval eval;
    bm_subtriangle sub;
    bm_request request;
    int slot, k;

    case_begin(tc, "latency", 0x1a7e0006);
    slot = rng_int(64);
    make_realistic(&sub);
    case_fill(tc, slot, 0, &sub);

    /* three hits, then one miss */
    for (k = 0; k < 4; k++) {
        const char *kind;
        do {
            kind = realistic_ray(&tc->sub[slot][0], slot, &request);
            evaluate_pair(tc, &request, 0, &eval);
        } while (eval.result.hit != (k < 3));
        case_add_pair(tc, &request, kind);
    }
    case_order_fills(tc);
}

/* race: every pair on a raced slot sees a different result with version B */

static void build_race(test_case *tc)
{
    static bm_pair_eval eval_a, eval_b;
    bm_subtriangle sub, other;
    bm_request requests[4][6];
    int slots[4], order[24], s, k, attempt;

    case_begin(tc, "race", 0x1a7e0002);
    shuffle_slots(slots, 4);
    for (s = 0; s < 4; s++) {
        for (attempt = 0; attempt < 1000; attempt++) {
            int good = 1;

            make_realistic(&sub);
            other = sub;
            if (s & 1) {
                /* version B: mirrored displacement */
                for (k = 0; k < BM_SCALARS; k++)
                    other.scalar[k] = (uint16_t)(2047 - sub.scalar[k]);
            } else {
                /* version B: base lifted along the displacement direction */
                for (k = 0; k < 3; k++) {
                    other.base[0][k] = sub.base[0][k] + 0.35f * sub.direction[0][k];
                    other.base[1][k] = sub.base[1][k] + 0.35f * sub.direction[1][k];
                    other.base[2][k] = sub.base[2][k] + 0.35f * sub.direction[2][k];
                }
            }
            for (k = 0; k < 6 && good; k++) {
                double target[3], unit[3], w1, w2;
                do {
                    w1 = rng_unit();
                    w2 = rng_unit();
                } while (w1 + w2 > 0.95 || w1 < 0.03 || w2 < 0.03);
                surface_point(&sub, w1, w2, target);
                random_unit(unit);
                memset(&requests[s][k], 0, sizeof requests[s][k]);
                requests[s][k].slot = slots[s];
                requests[s][k].tmin = 0.0f;
                requests[s][k].tmax = INFINITY;
                point_ray(&requests[s][k], target, unit, rng_range(1.0, 12.0), rng_range(0.5, 2.0));
                bm_evaluate(&requests[s][k], &sub, PHASES_DEFAULT, &eval_a);
                bm_evaluate(&requests[s][k], &other, PHASES_DEFAULT, &eval_b);
                if (!eval_a.result.hit || memcmp(&eval_a.result, &eval_b.result, sizeof eval_a.result) == 0)
                    good = 0;
            }
            if (good)
                break;
        }
        if (attempt == 1000) {
            fprintf(stderr, "race: no version B found for slot %d\n", slots[s]);
            exit(2);
        }
        case_fill(tc, slots[s], 0, &sub);
        case_fill(tc, slots[s], 1, &other);
    }

    /* pairs of the four slots interleaved */
    for (k = 0; k < 24; k++)
        order[k] = k;
    for (k = 23; k > 0; k--) {
        int swap_with = rng_int(k + 1), swap = order[k];
        order[k] = order[swap_with];
        order[swap_with] = swap;
    }
    for (k = 0; k < 24; k++) {
        int pair = case_add_pair(tc, &requests[order[k] / 6][order[k] % 6],
                                 (order[k] / 6) & 1 ? "version B mirrors the displacement"
                                                    : "version B lifts the base");
        if (memcmp(&tc->expect[pair][0], &tc->expect[pair][1], sizeof tc->expect[pair][0]) != 0)
            tc->differ++;
    }
    case_order_fills(tc);
}

/* ties: flat subtriangles (z = 0) with in-plane displacement directions, so that
 * folds overlap at exactly equal T/det; near-tie slots get a tiny z component. */

typedef struct {
    bm_request request;
    int winner, runner, features, size;
    bm_wide gap;
    long double relative, q_units;
    int fp32_equal;
} tie_candidate;

enum {
    TIE_EVEN_ODD = 1, TIE_ODD_EVEN = 2, TIE_EVEN_EVEN = 4, TIE_ODD_ODD = 8,
    TIE_LOWER_LATER = 16, TIE_SAME_STRIP = 32, TIE_SAME_PHASE2 = 64, TIE_SAME_PHASE3 = 128,
    TIE_SAME_PHASE4 = 256, TIE_OTHER_PHASE3 = 512, TIE_OTHER_PHASE4 = 1024, TIE_THREE = 2048
};

static void make_flat(bm_subtriangle *sub, double z_direction_units)
{
    double angle_x, angle_y, length;
    int c, k;

    sub->base[0][0] = (float)rng_range(-0.75, -0.5);
    sub->base[0][1] = (float)rng_range(-0.6, -0.4);
    sub->base[1][0] = (float)rng_range(0.5, 0.75);
    sub->base[1][1] = (float)rng_range(-0.6, -0.4);
    sub->base[2][0] = (float)rng_range(-0.15, 0.15);
    sub->base[2][1] = (float)rng_range(0.5, 0.75);
    for (c = 0; c < 3; c++) {
        sub->base[c][2] = 0.0f;
        do {
            angle_x = rng_range(-1.0, 1.0);
            angle_y = rng_range(-1.0, 1.0);
            length = sqrt(angle_x * angle_x + angle_y * angle_y);
        } while (length > 1.0 || length < 0.3);
        sub->direction[c][0] = (float)(0.3 * angle_x / length);
        sub->direction[c][1] = (float)(0.3 * angle_y / length);
        /* q units at E = 128 are 2^-17 */
        sub->direction[c][2] = (float)ldexp(z_direction_units + c + 0.5, -17);
        if (z_direction_units == 0.0)
            sub->direction[c][2] = 0.0f;
    }
    for (k = 0; k < BM_SCALARS; k++)
        sub->scalar[k] = (uint16_t)rng_int(2048);
}

static void flat_ray(int slot, bm_request *request)
{
    const double distance = 3.0;
    double w1, w2, x, y;
    float direction[3];

    do {
        w1 = rng_unit();
        w2 = rng_unit();
    } while (w1 + w2 > 1.0);
    x = -0.6 * (1 - w1 - w2) + 0.6 * w1;
    y = -0.5 * (1 - w1 - w2) - 0.5 * w1 + 0.6 * w2;
    direction[0] = (float)rng_range(-0.15, 0.15);
    direction[1] = (float)rng_range(-0.15, 0.15);
    direction[2] = 1.0f;
    memset(request, 0, sizeof *request);
    request->slot = slot;
    request->origin[0] = (float)(x - distance * direction[0]);
    request->origin[1] = (float)(y - distance * direction[1]);
    request->origin[2] = (float)-distance;
    request->tmin = 0.0f;
    request->tmax = INFINITY;
    set_direction(request, direction);
}

static int tie_features(const bm_pair_eval *eval)
{
    int winner = eval->winner, features = 0, k;
    int winner_cycle = eval->micro[winner].cycle;

    if (eval->tie_count >= 2)
        features |= TIE_THREE;
    for (k = 0; k < eval->tie_count; k++) {
        int other = eval->tie_index[k];
        int other_cycle = eval->micro[other].cycle;
        int difference = abs(other_cycle - winner_cycle);
        if ((winner & 1) == 0 && (other & 1))
            features |= TIE_EVEN_ODD;
        if ((winner & 1) && (other & 1) == 0)
            features |= TIE_ODD_EVEN;
        if ((winner & 1) == 0 && (other & 1) == 0)
            features |= TIE_EVEN_EVEN;
        if ((winner & 1) && (other & 1))
            features |= TIE_ODD_ODD;
        if (other_cycle < winner_cycle)
            features |= TIE_LOWER_LATER;
        if (eval->micro[other].vertex[0][1] == eval->micro[winner].vertex[0][1])
            features |= TIE_SAME_STRIP;
        if (difference % 2 == 0)
            features |= TIE_SAME_PHASE2;
        if (difference % 3 == 0)
            features |= TIE_SAME_PHASE3;
        if (difference % 4 == 0)
            features |= TIE_SAME_PHASE4;
        if (difference % 3 != 0)
            features |= TIE_OTHER_PHASE3;
        if (difference % 4 != 0)
            features |= TIE_OTHER_PHASE4;
    }
    return features;
}

static int popcount(int value)
{
    int count = 0;

    while (value) {
        count += value & 1;
        value >>= 1;
    }
    return count;
}

/* winner and the closest other hit behind it; returns 0 when there is no such pair */
static int near_measure(const test_case *tc, const bm_request *request, tie_candidate *near)
{
    static bm_pair_eval eval, runner_eval;
    const bm_micro *best;
    long double smallest = 0;
    int runner = -1, other;

    evaluate_pair(tc, request, 0, &eval);
    if (eval.winner < 0)
        return 0;
    best = &eval.micro[eval.winner];
    for (other = 0; other < BM_MICRO; other++) {
        const bm_micro *m = &eval.micro[other];
        bm_wide difference;
        long double relative;
        if (!m->hit || other == eval.winner)
            continue;
        difference = (bm_wide)m->T * best->det - (bm_wide)best->T * m->det;
        relative = (long double)difference / ((long double)best->T * (long double)m->det);
        if (difference > 0 && (runner < 0 || relative < smallest)) {
            runner = other;
            smallest = relative;
            near->gap = difference;
            near->q_units = (long double)difference / ((long double)best->det * (long double)m->det);
        }
    }
    if (runner < 0)
        return 0;
    near->request = *request;
    near->winner = eval.winner;
    near->runner = runner;
    near->relative = smallest;

    /* the runner-up's own t, to see whether FP32 t alone could tell them apart */
    runner_eval = eval;
    bm_tile_link(&eval.micro[runner], &runner_eval.link);
    bm_merge(&runner_eval.link, eval.setup.exponent, 0, &runner_eval.result);
    near->fp32_equal = runner_eval.result.t == eval.result.t;
    return 1;
}

/* Moves the ray origin by a few ulps at a time while the same two triangles stay
 * winner and runner-up, to shrink the gap towards the smallest one the ray can reach. */
static void near_refine(const test_case *tc, tie_candidate *near)
{
    int round, axis, step, improved = 1;

    for (round = 0; round < 300 && improved; round++) {
        improved = 0;
        for (axis = 0; axis < 2; axis++)
            for (step = 1 << 14; step >= 1; step >>= 1) {
                int sign;
                for (sign = -1; sign <= 1; sign += 2) {
                    tie_candidate trial;
                    bm_request moved = near->request;
                    moved.origin[axis] = bm_ffrom(bm_fbits(moved.origin[axis]) + (uint32_t)(sign * step));
                    if (near_measure(tc, &moved, &trial) && trial.winner == near->winner
                        && trial.runner == near->runner && trial.relative < near->relative) {
                        *near = trial;
                        improved = 1;
                    }
                }
            }
    }
}

static void build_ties(test_case *tc)
{
    static bm_pair_eval eval;
    static tie_candidate ties[8000], nears[40000];
    bm_subtriangle sub;
    int tie_count = 0, near_count = 0, covered = 0, slots[6], s, k, picked;
    int picked_winner[16], picked_slot[16];
    int tie_slots = 4;

    case_begin(tc, "ties", 0x1a7e0003);
    shuffle_slots(slots, 6);
    for (s = 0; s < 6; s++) {
        make_flat(&sub, s < tie_slots ? 0.0 : 1.0);
        case_fill(tc, slots[s], 0, &sub);
    }

    /* harvest candidates */
    for (k = 0; k < 40000; k++) {
        int slot_number = k < 8000 ? k % tie_slots : tie_slots + k % (6 - tie_slots);
        bm_request request;

        flat_ray(slots[slot_number], &request);
        evaluate_pair(tc, &request, 0, &eval);
        if (eval.winner < 0)
            continue;
        if (slot_number < tie_slots && eval.tie_count > 0 && tie_count < 8000) {
            ties[tie_count].request = request;
            ties[tie_count].winner = eval.winner;
            ties[tie_count].features = tie_features(&eval);
            ties[tie_count].size = eval.tie_count;
            tie_count++;
        }
        if (slot_number >= tie_slots && near_count < 40000 && near_measure(tc, &request, &nears[near_count]))
            near_count++;
    }

    /* exact ties: greedy cover of the features, distinct winners, larger tie sets */
    for (picked = 0; picked < 13 && tie_count > 0; picked++) {
        int best = -1, best_score = 0, pair, other;
        for (k = 0; k < tie_count; k++) {
            int score = popcount(ties[k].features & ~covered) * 64 + popcount(ties[k].features) * 2
                        + (ties[k].size > 4 ? 4 : ties[k].size);
            if (ties[k].winner < 0)
                continue;
            for (other = 0; other < picked; other++)
                if (picked_winner[other] == ties[k].winner && picked_slot[other] == ties[k].request.slot)
                    score -= 1000;
            if (best < 0 || score > best_score) {
                best_score = score;
                best = k;
            }
        }
        if (best < 0)
            break;
        covered |= ties[best].features;
        picked_winner[picked] = ties[best].winner;
        picked_slot[picked] = ties[best].request.slot;
        pair = case_add_pair(tc, &ties[best].request, NULL);
        note_ties(tc, pair);
        ties[best].winner = -1;
    }
    tie_features_covered = covered;

    /* near-ties: smallest relative gap; in the first four the loser has the lower index */
    for (picked = 0; picked < 6 && near_count > 0; picked++) {
        int best = -1, pair, lower_loses = picked < 4, other;
        for (k = 0; k < near_count; k++) {
            int duplicate = 0;
            if (nears[k].winner < 0 || (nears[k].runner < nears[k].winner) != lower_loses)
                continue;
            for (other = 0; other < picked; other++)
                if (picked_winner[other] == nears[k].winner && picked_slot[other] == nears[k].request.slot)
                    duplicate = 1;
            if (duplicate)
                continue;
            if (best < 0 || nears[k].relative < nears[best].relative)
                best = k;
        }
        if (best < 0)
            break;
        near_refine(tc, &nears[best]);
        picked_winner[picked] = nears[best].winner;
        picked_slot[picked] = nears[best].request.slot;
        pair = case_add_pair(tc, &nears[best].request, NULL);
        snprintf(tc->note[pair], NOTE_SIZE,
                 "near-tie: %d beats %d, T*det cross difference %" PRId64 ", %.3Lg in t (q units), relative %.3Lg%s",
                 nears[best].winner, nears[best].runner, (int64_t)nears[best].gap, nears[best].q_units,
                 nears[best].relative,
                 nears[best].fp32_equal ? ", same FP32 t" : ", FP32 t differs");
        tc->near_ties++;
        nears[best].winner = -1;
    }

    /* boundaries: tmin or tmax exactly at the flat surface's t, and an ulp or two away */
    for (k = 0; k < 5; k++) {
        bm_request request;
        char text[NOTE_SIZE];
        float t;
        int pair;
        do {
            flat_ray(slots[0], &request);
            evaluate_pair(tc, &request, 0, &eval);
        } while (eval.winner < 0);
        t = (float)ldexp((double)eval.setup.q[2], eval.setup.exponent - 145);
        switch (k) {
        case 0:
            request.tmax = t;
            snprintf(text, sizeof text, "boundary: tmax equals t");
            break;
        case 1:
            request.tmax = nextafterf(t, 0.0f);
            snprintf(text, sizeof text, "boundary: tmax one ulp below t");
            break;
        case 2:
            request.tmin = t;
            snprintf(text, sizeof text, "boundary: tmin equals t");
            break;
        case 3:
            request.tmin = nextafterf(t, INFINITY);
            snprintf(text, sizeof text, "boundary: tmin one ulp above t (truncates to t)");
            break;
        default:
            request.tmin = nextafterf(nextafterf(t, INFINITY), INFINITY);
            snprintf(text, sizeof text, "boundary: tmin two ulps above t");
            break;
        }
        pair = case_add_pair(tc, &request, text);
        note_ties(tc, pair);
    }
    case_order_fills(tc);
}

/* neighbours: subtriangles A and B share the edge from corner 1 to corner 2 of A
 * (corners 2 and 1 of B); A lies below z = 2 and B reaches above it, so their
 * shared exponents differ by one for rays along z. */

static void build_neighbours(test_case *tc)
{
    static bm_pair_eval eval_a, eval_b;
    static const float shared[2][3] = { { 0.06f, -0.62f, 1.93f }, { -0.04f, 0.58f, 1.96f } };
    static const float shared_direction[2][3] = { { 0.02f, 0.01f, 0.04f }, { 0.01f, -0.02f, 0.05f } };
    bm_subtriangle a, b;
    bm_request picks[8];
    const char *pick_kind[8];
    int slots[2], count[4] = { 0, 0, 0, 0 }, picked = 0, k, c, i;
    static const char *const kinds[4] = { "crack: misses both", "hits only A", "hits only B", "hits both" };
    static const int quota[4] = { 2, 2, 2, 2 };

    case_begin(tc, "neighbours", 0x1a7e0004);
    shuffle_slots(slots, 2);

    for (c = 0; c < 3; c++) {
        a.base[0][c] = (float[]){ -0.9f, -0.05f, 1.72f }[c];
        b.base[0][c] = (float[]){ 0.95f, 0.08f, 2.31f }[c];
        a.direction[0][c] = (float[]){ 0.03f, 0.0f, 0.05f }[c];
        b.direction[0][c] = (float[]){ -0.02f, 0.01f, 0.05f }[c];
        a.base[1][c] = b.base[2][c] = shared[0][c];
        a.base[2][c] = b.base[1][c] = shared[1][c];
        a.direction[1][c] = b.direction[2][c] = shared_direction[0][c];
        a.direction[2][c] = b.direction[1][c] = shared_direction[1][c];
    }
    random_scalars(a.scalar, 20.0);
    random_scalars(b.scalar, 20.0);
    /* vertex (i, 16 - i) of A is vertex (16 - i, i) of B */
    for (i = 0; i <= 16; i++)
        b.scalar[bm_scalar_number(16 - i, i)] = a.scalar[bm_scalar_number(i, 16 - i)];
    case_fill(tc, slots[0], 0, &a);
    case_fill(tc, slots[1], 0, &b);

    for (k = 0; k < 20000 && picked < 8; k++) {
        double w = rng_int(3) == 0 ? rng_int(17) / 16.0 : rng_int(3) == 0 ? (rng_int(16) + 0.5) / 16.0 : rng_unit();
        double target[3], edge_x, edge_y, norm, offset, s;
        int step = (int)floor(w * 16.0), kind;
        float direction[3];
        bm_request request;

        if (step > 15)
            step = 15;
        s = (a.scalar[bm_scalar_number(16 - step, step)] * (step + 1 - w * 16.0)
             + a.scalar[bm_scalar_number(15 - step, step + 1)] * (w * 16.0 - step)) / 2047.0;
        for (c = 0; c < 3; c++)
            target[c] = shared[0][c] * (1 - w) + shared[1][c] * w
                        + s * (shared_direction[0][c] * (1 - w) + shared_direction[1][c] * w);
        edge_x = shared[1][0] - shared[0][0];
        edge_y = shared[1][1] - shared[0][1];
        norm = sqrt(edge_x * edge_x + edge_y * edge_y);
        offset = ldexp(rng_range(-3.0, 3.0), -17);
        target[0] += offset * edge_y / norm;
        target[1] -= offset * edge_x / norm;

        direction[0] = (float)rng_range(-0.08, 0.08);
        direction[1] = (float)rng_range(-0.08, 0.08);
        direction[2] = 1.0f;
        memset(&request, 0, sizeof request);
        request.origin[0] = (float)(target[0] - target[2] * direction[0]);
        request.origin[1] = (float)(target[1] - target[2] * direction[1]);
        request.origin[2] = 0.0f;
        request.tmin = 0.0f;
        request.tmax = INFINITY;
        set_direction(&request, direction);

        request.slot = slots[0];
        evaluate_pair(tc, &request, 0, &eval_a);
        request.slot = slots[1];
        evaluate_pair(tc, &request, 0, &eval_b);
        if (eval_a.setup.exponent == eval_b.setup.exponent)
            continue;
        kind = (eval_a.winner >= 0) + 2 * (eval_b.winner >= 0);
        if (count[kind] >= quota[kind] && k < 19000)
            continue;
        count[kind]++;
        request.slot = slots[0];
        picks[picked] = request;
        pick_kind[picked] = kinds[kind];
        picked++;
    }

    for (k = 0; k < picked; k++) {
        char text[NOTE_SIZE];
        int exponents[2];
        picks[k].slot = slots[0];
        evaluate_pair(tc, &picks[k], 0, &eval_a);
        exponents[0] = eval_a.setup.exponent;
        picks[k].slot = slots[1];
        evaluate_pair(tc, &picks[k], 0, &eval_b);
        exponents[1] = eval_b.setup.exponent;
        snprintf(text, sizeof text, "edge ray %d on A (slot %d, E %d): %s", k, slots[0], exponents[0], pick_kind[k]);
        picks[k].slot = slots[0];
        case_add_pair(tc, &picks[k], text);
        snprintf(text, sizeof text, "edge ray %d on B (slot %d, E %d): %s", k, slots[1], exponents[1], pick_kind[k]);
        picks[k].slot = slots[1];
        case_add_pair(tc, &picks[k], text);
    }
    case_order_fills(tc);
}

/* sweep: every micro-triangle, lattice vertex and inner edge decides some result, on
 * subtriangles of very different sizes, and exact ties at large and negative depths */

static void make_scaled(bm_subtriangle *sub, double reach, double size, double height, int rough)
{
    double center[3], corner[3][3], edge1[3], edge2[3], normal[3], jitter[3], area;
    int c, k;

    for (k = 0; k < 3; k++)
        center[k] = reach * rng_range(-1.0, 1.0);
    do {
        for (c = 0; c < 3; c++)
            for (k = 0; k < 3; k++)
                corner[c][k] = center[k] + size * rng_range(-1.0, 1.0);
        for (k = 0; k < 3; k++) {
            edge1[k] = corner[1][k] - corner[0][k];
            edge2[k] = corner[2][k] - corner[0][k];
        }
        cross3(edge1, edge2, normal);
        area = length3(normal);
    } while (area < 0.5 * size * size);
    for (k = 0; k < 3; k++)
        normal[k] /= area;
    for (c = 0; c < 3; c++) {
        random_unit(jitter);
        for (k = 0; k < 3; k++) {
            sub->base[c][k] = (float)corner[c][k];
            sub->direction[c][k] = (float)(height * (normal[k] + 0.3 * jitter[k]));
        }
    }
    if (rough) {
        for (k = 0; k < BM_SCALARS; k++)
            sub->scalar[k] = (uint16_t)rng_int(2048);
    } else {
        random_scalars(sub->scalar, 60.0);
    }
}

/* displaced position of lattice point (i, j), as the tile forms it up to rounding */
static void lattice_point(const bm_subtriangle *sub, double i, double j, double s, double out[3])
{
    int k;

    for (k = 0; k < 3; k++) {
        double base = ((16.0 - i - j) * sub->base[0][k] + i * sub->base[1][k] + j * sub->base[2][k]) / 16.0;
        double direction = ((16.0 - i - j) * sub->direction[0][k] + i * sub->direction[1][k]
                            + j * sub->direction[2][k]) / 16.0;
        out[k] = base + s * direction;
    }
}

/* point of micro-triangle index: its centroid (kind 0), a vertex (kind 1) or an edge midpoint (kind 2) */
static void micro_point(const bm_subtriangle *sub, int index, int kind, double out[3])
{
    double corner[3][3];
    int vertex[3][2], pick = rng_int(3), c, k;

    bm_micro_vertices(index, vertex);
    for (c = 0; c < 3; c++)
        lattice_point(sub, vertex[c][0], vertex[c][1],
                      sub->scalar[bm_scalar_number(vertex[c][0], vertex[c][1])] / 2048.0, corner[c]);
    for (k = 0; k < 3; k++) {
        if (kind == 0)
            out[k] = (corner[0][k] + corner[1][k] + corner[2][k]) / 3.0;
        else if (kind == 1)
            out[k] = corner[pick][k];
        else
            out[k] = 0.5 * (corner[pick][k] + corner[(pick + 1) % 3][k]);
    }
}

/* a ray at a surface point from either side, now and then with the surface behind its origin */
static const char *aimed_ray(const bm_subtriangle *sub, int slot, const double target[3], double size,
                             double near, double far, bm_request *request)
{
    double edge1[3], edge2[3], normal[3], jitter[3], unit[3], norm, distance, speed;
    double side = rng_int(2) ? 1.0 : -1.0;
    const char *kind = "";
    int k;

    for (k = 0; k < 3; k++) {
        edge1[k] = (double)sub->base[1][k] - sub->base[0][k];
        edge2[k] = (double)sub->base[2][k] - sub->base[0][k];
    }
    cross3(edge1, edge2, normal);
    norm = length3(normal);
    random_unit(jitter);
    for (k = 0; k < 3; k++)
        unit[k] = side * normal[k] / norm + 0.7 * jitter[k];
    norm = length3(unit);
    for (k = 0; k < 3; k++)
        unit[k] /= norm;
    distance = size * rng_range(near, far);
    speed = rng_range(0.25, 4.0);
    memset(request, 0, sizeof *request);
    request->slot = slot;
    request->tmin = 0.0f;
    request->tmax = INFINITY;
    if (rng_int(6) == 0) {
        distance = -distance;
        request->tmin = -INFINITY;
        kind = "negative t";
        if (rng_int(2)) {
            request->tmin = (float)(distance / speed * rng_range(1.05, 3.0));
            kind = "negative t, finite tmin";
        }
    }
    point_ray(request, target, unit, distance, speed);
    return kind;
}

/* Flat subtriangle seen along z from a distance, with the ray pointing away from it when behind
 * is set, so that its exact ties come at negative t. */
static void flat_ray_at(int slot, double distance, int behind, bm_request *request)
{
    double w1, w2, x, y;
    float direction[3];

    do {
        w1 = rng_unit();
        w2 = rng_unit();
    } while (w1 + w2 > 1.0);
    x = -0.6 * (1 - w1 - w2) + 0.6 * w1;
    y = -0.5 * (1 - w1 - w2) - 0.5 * w1 + 0.6 * w2;
    direction[0] = (float)rng_range(-0.15, 0.15);
    direction[1] = (float)rng_range(-0.15, 0.15);
    direction[2] = 1.0f;
    memset(request, 0, sizeof *request);
    request->slot = slot;
    if (behind) {
        request->origin[0] = (float)(x + distance * direction[0]);
        request->origin[1] = (float)(y + distance * direction[1]);
        request->origin[2] = (float)distance;
        request->tmin = -INFINITY;
    } else {
        request->origin[0] = (float)(x - distance * direction[0]);
        request->origin[1] = (float)(y - distance * direction[1]);
        request->origin[2] = (float)-distance;
        request->tmin = 0.0f;
    }
    request->tmax = INFINITY;
    set_direction(request, direction);
}

static void build_sweep(test_case *tc)
{
    static bm_pair_eval eval;
    static const double distances[4] = { 0.8, 0.8, 3.0, 12.0 };
    static const int behind[4] = { 0, 1, 1, 1 };
    bm_subtriangle sub;
    bm_request request;
    char text[NOTE_SIZE];
    int slots[8], index, k, group;
    double sizes[3] = { 0.0, 0.0, 0.0 }, distant_size;

    case_begin(tc, "sweep", 0x1a7e0008);
    shuffle_slots(slots, 8);

    /* slot 0: far from the origin and large, slot 1: small, slot 2: folded by rough displacement */
    sizes[0] = rng_range(20.0, 400.0);
    make_scaled(&sub, rng_range(1000.0, 30000.0), sizes[0], sizes[0] * rng_range(0.1, 0.4), 0);
    case_fill(tc, slots[0], 0, &sub);
    sizes[1] = rng_range(2e-4, 1e-3);
    make_scaled(&sub, rng_range(1e-3, 1e-2), sizes[1], sizes[1] * rng_range(0.1, 0.4), 0);
    case_fill(tc, slots[1], 0, &sub);
    sizes[2] = rng_range(1.0, 3.0);
    make_scaled(&sub, 8.0, sizes[2], sizes[2] * rng_range(0.5, 1.0), 1);
    case_fill(tc, slots[2], 0, &sub);
    for (group = 0; group < 4; group++) {
        make_flat(&sub, 0.0);
        case_fill(tc, slots[3 + group], 0, &sub);
    }

    /* every micro-triangle of slot 0 at its centroid, in walk order of the index */
    for (index = 0; index < BM_MICRO; index++) {
        double target[3];
        const char *kind;
        micro_point(&tc->sub[slots[0]][0], index, 0, target);
        kind = aimed_ray(&tc->sub[slots[0]][0], slots[0], target, sizes[0], 0.3, 6.0, &request);
        snprintf(text, sizeof text, "centroid of %d%s%s", index, kind[0] ? ", " : "", kind);
        case_add_pair(tc, &request, text);
    }

    /* vertices and edge midpoints of slot 1, centroids of the folded slot 2 */
    for (k = 0; k < 96; k++) {
        int slot = k < 48 ? 1 : 2, kind = k < 48 ? 1 + k % 2 : 0;
        double target[3];
        const char *ray_kind;
        index = rng_int(BM_MICRO);
        micro_point(&tc->sub[slots[slot]][0], index, kind, target);
        ray_kind = aimed_ray(&tc->sub[slots[slot]][0], slots[slot], target, sizes[slot], 0.3, 6.0, &request);
        snprintf(text, sizeof text, "%s of %d%s%s", kind == 0 ? "centroid" : kind == 1 ? "vertex" : "edge",
                 index, ray_kind[0] ? ", " : "", ray_kind);
        note_ties(tc, case_add_pair(tc, &request, text));
    }

    /* exact ties of folded flat slots, near (large det and T), behind the origin (negative T)
     * and far (small det) */
    for (group = 0; group < 4; group++) {
        int found = 0, attempt;
        for (attempt = 0; attempt < 20000 && found < 24; attempt++) {
            flat_ray_at(slots[3 + group], distances[group], behind[group], &request);
            evaluate_pair(tc, &request, 0, &eval);
            if (eval.winner < 0 || eval.tie_count < 1 + (attempt < 10000))
                continue;
            note_ties(tc, case_add_pair(tc, &request, NULL));
            found++;
        }
        if (found < 24) {
            fprintf(stderr, "sweep: only %d tie rays found for group %d\n", found, group);
            exit(2);
        }
    }

    /* A subtriangle seen from far away has micro-triangles of small det, so that t, u and v
     * show the lowest bits of the edge functions. */
    distant_size = rng_range(0.5, 2.0);
    make_scaled(&sub, 8.0, distant_size, distant_size * rng_range(0.1, 0.3), 0);
    case_fill(tc, slots[7], 0, &sub);
    for (k = 0; k < 48; k++) {
        double target[3];
        const char *kind;
        index = rng_int(BM_MICRO);
        micro_point(&tc->sub[slots[7]][0], index, 0, target);
        kind = aimed_ray(&tc->sub[slots[7]][0], slots[7], target, distant_size, 40.0, 400.0, &request);
        snprintf(text, sizeof text, "distant, centroid of %d%s%s", index, kind[0] ? ", " : "", kind);
        case_add_pair(tc, &request, text);
    }
    case_order_fills(tc);
}

/* extremes: hits at exactly t = 0, and finite inputs whose setup overflows FP32 */

static void build_extremes(test_case *tc)
{
    static bm_pair_eval eval;
    bm_subtriangle sub;
    bm_request request;
    float direction[3];
    double target[3], unit[3];
    int slots[3], found, attempt, c, k;

    case_begin(tc, "extremes", 0x1a7e0009);
    shuffle_slots(slots, 3);

    /* origin on a flat subtriangle in z = 0, so that T is exactly 0 */
    make_flat(&sub, 0.0);
    case_fill(tc, slots[0], 0, &sub);
    for (found = 0, attempt = 0; found < 8 && attempt < 10000; attempt++) {
        double w1 = rng_unit(), w2 = rng_unit();
        if (w1 + w2 > 1.0)
            continue;
        memset(&request, 0, sizeof request);
        request.slot = slots[0];
        request.origin[0] = (float)((1.0 - w1 - w2) * sub.base[0][0] + w1 * sub.base[1][0] + w2 * sub.base[2][0]);
        request.origin[1] = (float)((1.0 - w1 - w2) * sub.base[0][1] + w1 * sub.base[1][1] + w2 * sub.base[2][1]);
        request.origin[2] = 0.0f;
        direction[0] = (float)rng_range(-0.3, 0.3);
        direction[1] = (float)rng_range(-0.3, 0.3);
        direction[2] = rng_int(2) ? 1.0f : -1.0f;
        set_direction(&request, direction);
        request.tmin = rng_int(2) ? -INFINITY : -0.0f;
        request.tmax = rng_int(2) ? INFINITY : 0.0f;
        evaluate_pair(tc, &request, 0, &eval);
        if (!eval.result.hit || !eval.link.t_zero)
            continue;
        case_add_pair(tc, &request, "origin on the surface, t = 0");
        found++;
    }
    if (found < 8) {
        fprintf(stderr, "extremes: only %d rays from the surface found\n", found);
        exit(2);
    }

    /* corners near the top of the FP32 range seen from the far side: base - origin overflows */
    make_scaled(&sub, 1.0e38, 1.0e37, 1.0e36, 0);
    case_fill(tc, slots[1], 0, &sub);
    for (k = 0; k < 6; k++) {
        random_unit(unit);
        memset(&request, 0, sizeof request);
        request.slot = slots[1];
        for (c = 0; c < 3; c++) {
            request.origin[c] = (float)(-3.0e38 * (sub.base[0][c] < 0 ? -1.0 : 1.0) * rng_range(0.9, 1.0));
            direction[c] = (float)unit[c];
        }
        set_direction(&request, direction);
        request.tmin = 0.0f;
        request.tmax = INFINITY;
        case_add_pair(tc, &request, "base - origin overflows");
    }

    /* rays so slow that the shear Sz times a corner's z overflows */
    make_realistic(&sub);
    case_fill(tc, slots[2], 0, &sub);
    for (k = 0; k < 6; k++) {
        surface_point(&sub, rng_range(0.1, 0.4), rng_range(0.1, 0.4), target);
        random_unit(unit);
        memset(&request, 0, sizeof request);
        request.slot = slots[2];
        request.tmin = 0.0f;
        request.tmax = INFINITY;
        point_ray(&request, target, unit, rng_range(100.0, 1000.0), ldexp(1.0, -121 - rng_int(4)));
        case_add_pair(tc, &request, "Sz times z overflows");
    }
    case_order_fills(tc);
}

static void build_case(test_case *tc, int which)
{
    switch (which) {
    case 0: build_realistic(tc, "normal", 0x1a7e0001, 40, 64); break;
    case 1: build_race(tc); break;
    case 2: build_ties(tc); break;
    case 3: build_neighbours(tc); break;
    case 4: build_realistic(tc, "workload", 0x1a7e0005, 48, 240); break;
    case 5: build_latency(tc); break;
    case 6: build_realistic(tc, "reset", 0x1a7e0007, 16, 48); break;
    case 7: build_sweep(tc); break;
    default: build_extremes(tc); break;
    }
}

static int command_cases(const char *dir)
{
    int k;

    for (k = 0; k < CASE_COUNT; k++) {
        build_case(&current, k);
        case_write(&current, dir);
        case_summary(&current);
    }
    return 0;
}

/* reading case files back */

static char *read_line(FILE *file, char *buffer, int size)
{
    while (fgets(buffer, size, file)) {
        char *text = buffer;
        while (*text == ' ' || *text == '\t')
            text++;
        if (text[0] == '/' && text[1] == '/')
            continue;
        if (*text == '\n' || *text == '\r' || *text == 0)
            continue;
        return text;
    }
    return NULL;
}

static int load_case(test_case *tc, const char *dir, const char *name)
{
    static char buffer[4096];
    uint32_t words[BM_FILL_WORDS];
    char path[1024];
    FILE *file;
    unsigned count_word;
    int fills, pairs, k, beat, word;
    char *line;

    memset(tc, 0, sizeof *tc);
    tc->name = name;

    snprintf(path, sizeof path, "%s/%s.count.hex", dir, name);
    file = fopen(path, "r");
    if (!file || !(line = read_line(file, buffer, sizeof buffer)) || sscanf(line, "%x", &count_word) != 1) {
        fprintf(stderr, "cannot read %s\n", path);
        if (file)
            fclose(file);
        return -1;
    }
    fclose(file);
    fills = (int)(count_word >> 16);
    pairs = (int)(count_word & 0xffff);
    if (fills > MAX_FILLS || pairs > MAX_PAIRS) {
        fprintf(stderr, "%s: counts out of range\n", path);
        return -1;
    }

    snprintf(path, sizeof path, "%s/%s.fill.hex", dir, name);
    file = fopen(path, "r");
    if (!file) {
        perror(path);
        return -1;
    }
    for (k = 0; k < fills; k++) {
        int slot, version;
        line = read_line(file, buffer, sizeof buffer);
        if (!line || parse_hex(line, words, BM_FILL_BITS) != 0) {
            fprintf(stderr, "%s: bad fill line %d\n", path, k);
            fclose(file);
            return -1;
        }
        slot = (int)bm_get_bits(words, 2560, 6);
        version = (int)bm_get_bits(words, 2566, 2);
        if (version > 1) {
            fprintf(stderr, "%s: fill %d has version %d\n", path, k, version);
            fclose(file);
            return -1;
        }
        for (beat = 0; beat < 10; beat++)
            for (word = 0; word < BM_BEAT_WORDS; word++)
                tc->words[slot][version].beat[beat][word] = words[beat * BM_BEAT_WORDS + word];
        bm_unpack_subtriangle(&tc->words[slot][version], &tc->sub[slot][version]);
        tc->used[slot][version] = 1;
        tc->fill_slot[k] = slot;
        tc->fill_version[k] = version;
    }
    if (read_line(file, buffer, sizeof buffer)) {
        fprintf(stderr, "%s: more fills than the count says\n", path);
        fclose(file);
        return -1;
    }
    fclose(file);
    tc->fill_count = fills;

    snprintf(path, sizeof path, "%s/%s.pair.hex", dir, name);
    file = fopen(path, "r");
    if (!file) {
        perror(path);
        return -1;
    }
    for (k = 0; k < pairs; k++) {
        uint32_t result[BM_RES_WORDS];
        int version;
        line = read_line(file, buffer, sizeof buffer);
        if (!line || parse_hex(line, words, BM_PAIR_BITS) != 0) {
            fprintf(stderr, "%s: bad pair line %d\n", path, k);
            fclose(file);
            return -1;
        }
        bm_unpack_request(words, &tc->request[k]);
        for (version = 0; version < 2; version++) {
            bm_result *expect = &tc->expect[k][version];
            int lsb = 288 + 96 * version;
            for (word = 0; word < BM_RES_WORDS; word++)
                result[word] = (uint32_t)bm_get_bits(words, lsb + 32 * word, 32);
            expect->ray_id = (uint32_t)bm_get_bits(result, 0, 20);
            expect->hit = (int)bm_get_bits(result, 20, 1);
            expect->back = (int)bm_get_bits(result, 21, 1);
            expect->t = (uint32_t)bm_get_bits(result, 22, 32);
            expect->index = (int)bm_get_bits(result, 54, 8);
            expect->u = (uint32_t)bm_get_bits(result, 62, 16);
            expect->v = (uint32_t)bm_get_bits(result, 78, 16);
            if (bm_get_bits(result, 94, 2) != 0) {
                fprintf(stderr, "%s: pair %d has reserved result bits set\n", path, k);
                fclose(file);
                return -1;
            }
        }
    }
    if (read_line(file, buffer, sizeof buffer)) {
        fprintf(stderr, "%s: more pairs than the count says\n", path);
        fclose(file);
        return -1;
    }
    fclose(file);
    tc->pair_count = pairs;
    return 0;
}

/* each pair against the model, for both versions; returns mismatches */
static int verify_case(test_case *tc, int quiet)
{
    static bm_pair_eval eval;
    int mismatches = 0, k, version;

    for (k = 0; k < tc->pair_count; k++)
        for (version = 0; version < 2; version++) {
            uint32_t got[BM_RES_WORDS], want[BM_RES_WORDS];
            if (evaluate_pair(tc, &tc->request[k], version, &eval) != 0) {
                if (!quiet)
                    printf("  %s pair %d: slot %d has no version A fill\n", tc->name, k, tc->request[k].slot);
                mismatches++;
                continue;
            }
            bm_pack_result(&eval.result, got);
            bm_pack_result(&tc->expect[k][version], want);
            if (memcmp(got, want, sizeof got) != 0) {
                if (!quiet)
                    printf("  %s pair %d version %c: expected %08" PRIx32 "%08" PRIx32 "%08" PRIx32
                           ", model gives %08" PRIx32 "%08" PRIx32 "%08" PRIx32 "\n",
                           tc->name, k, "AB"[version], want[2], want[1], want[0], got[2], got[1], got[0]);
                mismatches++;
            }
        }
    return mismatches;
}

/* debug print of one pair */

static int parse_options(int argc, char **argv, int first, int *version, int *micro, int *phases)
{
    int k;

    for (k = first; k < argc; k++) {
        if (strcmp(argv[k], "--micro") == 0)
            *micro = 1;
        else if (strcmp(argv[k], "--version") == 0 && k + 1 < argc && version) {
            k++;
            *version = argv[k][0] == 'B' || argv[k][0] == 'b';
        } else if (strcmp(argv[k], "--phases") == 0 && k + 1 < argc)
            *phases = atoi(argv[++k]);
        else {
            fprintf(stderr, "unknown option %s\n", argv[k]);
            return -1;
        }
    }
    if (*phases < 1 || *phases > 64) {
        fprintf(stderr, "phases must be 1 to 64\n");
        return -1;
    }
    return 0;
}

static int command_debug(int argc, char **argv)
{
    static bm_pair_eval eval;
    int version = 0, micro = 0, phases = PHASES_DEFAULT, pair;
    uint32_t got[BM_RES_WORDS], want[BM_RES_WORDS];

    if (argc < 5 || parse_options(argc, argv, 5, &version, &micro, &phases) != 0) {
        fprintf(stderr, "usage: %s debug CASE_DIR NAME PAIR [--version A|B] [--micro] [--phases K]\n", argv[0]);
        return 2;
    }
    if (load_case(&current, argv[2], argv[3]) != 0)
        return 2;
    pair = atoi(argv[4]);
    if (pair < 0 || pair >= current.pair_count) {
        fprintf(stderr, "pair %d out of range (0..%d)\n", pair, current.pair_count - 1);
        return 2;
    }
    if (version && !current.used[current.request[pair].slot][1]) {
        fprintf(stderr, "slot %d has no version B; showing version A\n", current.request[pair].slot);
        version = 0;
    }
    if (!current.used[current.request[pair].slot][version]) {
        fprintf(stderr, "slot %d is not filled in this case\n", current.request[pair].slot);
        return 2;
    }
    bm_evaluate(&current.request[pair], &current.sub[current.request[pair].slot][version], phases, &eval);
    printf("case %s pair %d, slot contents version %c\n", argv[3], pair, "AB"[version]);
    bm_print_eval(stdout, &current.request[pair], &eval, phases, micro);
    bm_pack_result(&eval.result, got);
    bm_pack_result(&current.expect[pair][version], want);
    printf("case file %s\n", memcmp(got, want, sizeof got) == 0 ? "agrees" : "DIFFERS");
    return 0;
}

static int command_eval(int argc, char **argv)
{
    static bm_pair_eval eval;
    uint32_t fill[BM_FILL_WORDS], request_words[BM_REQ_WORDS];
    bm_slot_words slot_words;
    bm_subtriangle sub;
    bm_request request;
    int micro = 0, phases = PHASES_DEFAULT, beat, word;

    if (argc < 4 || parse_options(argc, argv, 4, NULL, &micro, &phases) != 0) {
        fprintf(stderr, "usage: %s eval FILL_HEX REQ_HEX [--micro] [--phases K]\n"
                "  FILL_HEX: 642 hex digits as in NAME.fill.hex, REQ_HEX: 72 hex digits of req_data\n", argv[0]);
        return 2;
    }
    if (parse_hex(argv[2], fill, BM_FILL_BITS) != 0 || parse_hex(argv[3], request_words, 288) != 0) {
        fprintf(stderr, "bad hex argument\n");
        return 2;
    }
    for (beat = 0; beat < 10; beat++)
        for (word = 0; word < BM_BEAT_WORDS; word++)
            slot_words.beat[beat][word] = fill[beat * BM_BEAT_WORDS + word];
    bm_unpack_subtriangle(&slot_words, &sub);
    bm_unpack_request(request_words, &request);
    bm_evaluate(&request, &sub, phases, &eval);
    bm_print_eval(stdout, &request, &eval, phases, micro);
    return 0;
}

static int command_verify(const char *dir)
{
    int k, failed = 0;

    for (k = 0; k < CASE_COUNT; k++) {
        int mismatches;
        if (load_case(&current, dir, case_names[k]) != 0) {
            failed++;
            continue;
        }
        mismatches = verify_case(&current, 0);
        printf("%-10s %3d pairs, %d mismatches\n", case_names[k], current.pair_count, mismatches);
        failed += mismatches != 0;
    }
    return failed ? 1 : 0;
}

/* self-checks */

static int checks_passed, checks_failed;

static void check(int condition, const char *group, const char *format, ...)
{
    static int reported;
    va_list args;

    if (condition) {
        checks_passed++;
        return;
    }
    checks_failed++;
    if (reported++ < 20) {
        printf("FAIL %s: ", group);
        va_start(args, format);
        vprintf(format, args);
        va_end(args);
        printf("\n");
    }
}

static void tile_input_clear(int32_t q[18])
{
    memset(q, 0, 18 * sizeof q[0]);
}

static int count_hits(int32_t q[18], const uint16_t scalar[BM_SCALARS], int32_t tminq, int32_t tmaxq,
                      bm_micro micro[BM_MICRO])
{
    static int64_t P[BM_SCALARS][3];
    int index, hits = 0;

    bm_tile_vertices(q, scalar, P);
    for (index = 0; index < BM_MICRO; index++) {
        bm_tile_micro(P, index, tminq, tmaxq, &micro[index]);
        hits += micro[index].hit;
    }
    return hits;
}

static int64_t gcd64(int64_t a, int64_t b)
{
    if (a < 0) a = -a;
    if (b < 0) b = -b;
    while (b) {
        int64_t r = a % b;
        a = b;
        b = r;
    }
    return a;
}

/* (a) watertightness: with x and y undisplaced, every integer point on an inner
 * vertex or inner edge of the lattice, and a point inside every micro-triangle, must
 * be accepted by exactly one micro-triangle. The point is moved onto the ray by
 * shifting all three base corners, which shifts every micro-vertex by the same amount. */
static int probe_point(const int32_t q[18], const uint16_t scalar[BM_SCALARS], int64_t x, int64_t y)
{
    static bm_micro probe[BM_MICRO];
    int32_t moved[18];
    int c;

    memcpy(moved, q, sizeof moved);
    for (c = 0; c < 9; c += 3) {
        moved[c] -= (int32_t)x;
        moved[c + 1] -= (int32_t)y;
    }
    return count_hits(moved, scalar, -(1 << 25), (1 << 25) - 1, probe);
}

static int on_boundary(int i, int j)
{
    return i == 0 || j == 0 || i + j == 16;
}

static void check_watertight(void)
{
    static bm_micro lattice[BM_MICRO];
    uint16_t scalar[BM_SCALARS];
    int32_t q[18];
    int trial, points = 0;

    for (trial = 0; trial < 24; trial++) {
        int64_t step1[2], step2[2], origin[2];
        int exact = trial % 2 == 0, index, n, sign = 0, folds = 0, k, c;

        /* corner steps: multiples of 32 (no rounding, even micro steps) or arbitrary */
        do {
            for (k = 0; k < 2; k++) {
                step1[k] = rng_span(-900, 900);
                step2[k] = rng_span(-900, 900);
                if (exact) {
                    step1[k] = 32 * (step1[k] / 32);
                    step2[k] = 32 * (step2[k] / 32);
                }
            }
        } while (llabs(step1[0] * step2[1] - step1[1] * step2[0]) < 160000
                 || step1[0] * step1[0] + step1[1] * step1[1] < 90000
                 || step2[0] * step2[0] + step2[1] * step2[1] < 90000);
        origin[0] = rng_span(-20000, 20000);
        origin[1] = rng_span(-20000, 20000);

        tile_input_clear(q);
        for (c = 0; c < 3; c++) {
            q[3 * c + 0] = (int32_t)(origin[0] + (c == 1 ? step1[0] : c == 2 ? step2[0] : 0));
            q[3 * c + 1] = (int32_t)(origin[1] + (c == 1 ? step1[1] : c == 2 ? step2[1] : 0));
            q[3 * c + 2] = (int32_t)rng_span(200000, 260000);
            q[9 + 3 * c + 2] = (int32_t)rng_span(-50000, 50000);
        }
        for (n = 0; n < BM_SCALARS; n++)
            scalar[n] = (uint16_t)rng_int(2048);

        /* the projected lattice must not fold */
        count_hits(q, scalar, -(1 << 25), (1 << 25) - 1, lattice);
        for (index = 0; index < BM_MICRO; index++) {
            int side = lattice[index].back ? -1 : 1;
            if (lattice[index].det == 0 || (sign != 0 && side != sign))
                folds++;
            sign = side;
        }
        check(folds == 0, "watertight", "trial %d: projected lattice folds", trial);

        for (index = 0; index < BM_MICRO; index++) {
            const bm_micro *m = &lattice[index];
            int64_t x = (m->P[0][0] + m->P[1][0] + m->P[2][0]) / 3;
            int64_t y = (m->P[0][1] + m->P[1][1] + m->P[2][1]) / 3;
            int hits = probe_point(q, scalar, x, y), edge;

            check(hits == 1, "watertight", "trial %d: inside micro-triangle %d hit %d times", trial, index, hits);
            points++;

            for (edge = 0; edge < 3; edge++) {
                int a = edge, b = (edge + 1) % 3, p;
                int i0 = m->vertex[a][0], j0 = m->vertex[a][1], i1 = m->vertex[b][0], j1 = m->vertex[b][1];
                int64_t dx = m->P[b][0] - m->P[a][0], dy = m->P[b][1] - m->P[a][1];
                int64_t g = gcd64(dx, dy);

                /* an edge with both ends on one outer side is a boundary edge */
                if ((j0 == 0 && j1 == 0) || (i0 == 0 && i1 == 0) || (i0 + j0 == 16 && i1 + j1 == 16))
                    continue;
                for (p = 0; p < g && p < 4; p++) {
                    int64_t px = m->P[a][0] + p * (dx / g), py = m->P[a][1] + p * (dy / g);
                    if (p == 0 && on_boundary(i0, j0))
                        continue;
                    hits = probe_point(q, scalar, px, py);
                    check(hits == 1, "watertight", "trial %d: point %" PRId64 " %" PRId64
                          " on edge (%d,%d)-(%d,%d) hit %d times", trial, px, py, i0, j0, i1, j1, hits);
                    points++;
                }
            }
        }
    }
    printf("(a) watertightness: %d points inside micro-triangles and on inner vertices and edges\n", points);
}

/* (b) closest hit against an independent rational reference */

typedef struct {
    int hit;
    bm_wide numerator, denominator;
} reference_hit;

static int64_t reference_round(int64_t numerator, int64_t denominator)
{
    return (int64_t)floorl((long double)numerator / (long double)denominator + 0.5L);
}

/* sign of the edge function at the ray moved to (e, -e^2), e -> 0 */
static int reference_side(const int64_t start[3], const int64_t end[3])
{
    bm_wide value = (bm_wide)end[0] * start[1] - (bm_wide)end[1] * start[0];

    if (value != 0)
        return value > 0 ? 1 : -1;
    if (end[1] != start[1])
        return end[1] > start[1] ? 1 : -1;
    if (end[0] != start[0])
        return end[0] > start[0] ? 1 : -1;
    return 0;
}

static int reference_closest(const int32_t q[18], const uint16_t scalar[BM_SCALARS], int32_t tminq,
                             int32_t tmaxq, reference_hit hits[BM_MICRO])
{
    int64_t vertex[BM_SCALARS][3];
    int i, j, k, index, best = -1;

    for (j = 0; j <= 16; j++)
        for (i = 0; i + j <= 16; i++)
            for (k = 0; k < 3; k++) {
                int64_t base16 = (16 - i - j) * (int64_t)q[k] + i * (int64_t)q[3 + k] + j * (int64_t)q[6 + k];
                int64_t direction16 = (16 - i - j) * (int64_t)q[9 + k] + i * (int64_t)q[12 + k]
                                      + j * (int64_t)q[15 + k];
                int64_t base = reference_round(base16, 16), direction = reference_round(direction16, 16);
                vertex[bm_scalar_number(i, j)][k] = base
                    + reference_round(direction * scalar[bm_scalar_number(i, j)], 2048);
            }

    for (index = 0; index < BM_MICRO; index++) {
        int corners[3][2], sides[3], c;
        const int64_t *A, *B, *C;
        bm_wide det, depth;
        reference_hit *h = &hits[index];

        bm_micro_vertices(index, corners);
        A = vertex[bm_scalar_number(corners[0][0], corners[0][1])];
        B = vertex[bm_scalar_number(corners[1][0], corners[1][1])];
        C = vertex[bm_scalar_number(corners[2][0], corners[2][1])];
        sides[0] = reference_side(B, C);
        sides[1] = reference_side(C, A);
        sides[2] = reference_side(A, B);
        det = ((bm_wide)C[0] * B[1] - (bm_wide)C[1] * B[0]) + ((bm_wide)A[0] * C[1] - (bm_wide)A[1] * C[0])
              + ((bm_wide)B[0] * A[1] - (bm_wide)B[1] * A[0]);
        depth = ((bm_wide)C[0] * B[1] - (bm_wide)C[1] * B[0]) * A[2]
                + ((bm_wide)A[0] * C[1] - (bm_wide)A[1] * C[0]) * B[2]
                + ((bm_wide)B[0] * A[1] - (bm_wide)B[1] * A[0]) * C[2];
        if (det < 0) {
            det = -det;
            depth = -depth;
            for (c = 0; c < 3; c++)
                sides[c] = -sides[c];
        }
        h->numerator = depth;
        h->denominator = det;
        h->hit = det != 0 && sides[0] > 0 && sides[1] > 0 && sides[2] > 0
                 && depth * 16 >= (bm_wide)tminq * det && depth * 16 <= (bm_wide)tmaxq * det;
    }

    /* full scan: smallest fraction, first index on equality */
    for (index = 0; index < BM_MICRO; index++) {
        if (!hits[index].hit)
            continue;
        if (best < 0 || hits[index].numerator * hits[best].denominator < hits[best].numerator * hits[index].denominator)
            best = index;
    }
    return best;
}

static void random_tile_input(int mode, int32_t q[18], uint16_t scalar[BM_SCALARS], int32_t *tminq, int32_t *tmaxq)
{
    int64_t reach = mode == 3 ? 24 : rng_int(2) ? 6000 : (1 << 19) - 1;
    int64_t z = rng_span(-300000, 300000);
    int c, n;

    for (c = 0; c < 3; c++) {
        q[3 * c] = (int32_t)rng_span(-reach, reach);
        q[3 * c + 1] = (int32_t)rng_span(-reach, reach);
        q[3 * c + 2] = (int32_t)(mode == 0 ? rng_span(-(1 << 19) + 1, (1 << 19) - 1) : z);
        q[9 + 3 * c] = (int32_t)rng_span(-reach / 2, reach / 2);
        q[9 + 3 * c + 1] = (int32_t)rng_span(-reach / 2, reach / 2);
        q[9 + 3 * c + 2] = (int32_t)(mode == 0 ? rng_span(-(1 << 19) + 1, (1 << 19) - 1)
                                     : mode == 2 ? rng_span(-3, 3) : 0);
    }
    for (n = 0; n < BM_SCALARS; n++)
        scalar[n] = (uint16_t)(mode == 3 ? rng_int(4) * 682 : rng_int(2048));

    switch (rng_int(6)) {
    case 0:
        *tminq = (int32_t)(16 * z);
        *tmaxq = (1 << 25) - 1;
        break;
    case 1:
        *tminq = -(1 << 25);
        *tmaxq = (int32_t)(16 * z);
        break;
    case 2:
        *tminq = (int32_t)(16 * z + 1);
        *tmaxq = (int32_t)(16 * z + rng_span(0, 64));
        break;
    case 3:
        *tminq = (int32_t)rng_span(-(1 << 25), (1 << 25) - 1);
        *tmaxq = (int32_t)rng_span(*tminq, (1 << 25) - 1);
        break;
    default:
        *tminq = -(1 << 25);
        *tmaxq = (1 << 25) - 1;
        break;
    }
}

static void check_closest(void)
{
    static bm_micro micro[BM_MICRO];
    static reference_hit reference[BM_MICRO];
    int32_t q[18], tminq, tmaxq;
    uint16_t scalar[BM_SCALARS];
    int trial, with_hits = 0, with_ties = 0;

    for (trial = 0; trial < 4000; trial++) {
        int mode = trial % 4, expected, index, phases, agree = 1, ties = 0;
        int phase_best[64];

        random_tile_input(mode, q, scalar, &tminq, &tmaxq);
        count_hits(q, scalar, tminq, tmaxq, micro);
        expected = reference_closest(q, scalar, tminq, tmaxq, reference);
        for (index = 0; index < BM_MICRO; index++)
            if (micro[index].hit != reference[index].hit)
                agree = 0;
        check(agree, "closest", "trial %d (mode %d): per-triangle hits differ from the reference", trial, mode);
        for (phases = 1; phases <= 8; phases++) {
            int winner = bm_closest_hit(micro, phases, phase_best);
            check(winner == expected, "closest", "trial %d (mode %d), %d phases: winner %d, reference %d",
                  trial, mode, phases, winner, expected);
        }
        if (expected >= 0) {
            with_hits++;
            for (index = 0; index < BM_MICRO; index++)
                if (index != expected && reference[index].hit
                    && reference[index].numerator * reference[expected].denominator
                       == reference[expected].numerator * reference[index].denominator)
                    ties = 1;
            with_ties += ties;
        }
    }
    printf("(b) closest hit: 4000 random tiles, %d with hits, %d with exact ties, 1 to 8 phases\n",
           with_hits, with_ties);
}

/* (c) result division and FP32 rounding against a slow reference */

static uint32_t reference_fp32(uint64_t t28, uint64_t d28, int exponent2, int negative)
{
    float guess = (float)((double)t28 / (double)d28), candidates[3];
    uint32_t best_m = 0;
    int best_y = 0, k, field;
    bm_wide best_distance = -1;

    candidates[0] = nextafterf(guess, 0.0f);
    candidates[1] = guess;
    candidates[2] = nextafterf(guess, 4.0f);
    for (k = 0; k < 3; k++) {
        uint32_t bits = bm_fbits(candidates[k]);
        uint32_t m = (bits & 0x7fffff) | 0x800000;
        int y = (int)((bits >> 23) & 0xff) - 150;
        /* |t28 / d28 - m 2^y| scaled by d28 2^26 */
        bm_wide distance = ((bm_wide)t28 << 26) - (((bm_wide)m * d28) << (y + 26));
        if (distance < 0)
            distance = -distance;
        if (best_distance < 0 || distance < best_distance || (distance == best_distance && (m & 1) == 0)) {
            best_distance = distance;
            best_m = m;
            best_y = y;
        }
    }
    field = best_y + exponent2 + 150;
    if (field < 1)
        return negative ? 0x80000000u : 0;
    if (field > 254)
        return (negative ? 0x80000000u : 0) | 0x7f800000u;
    return (negative ? 0x80000000u : 0) | ((uint32_t)field << 23) | (best_m & 0x7fffff);
}

static void check_division(void)
{
    static const struct { uint32_t t28, d28; int exponent2; uint32_t bits; } directed[] = {
        { 1u << 27, 1u << 27, 0, 0x3f800000u },
        { (1u << 27) + 8, 1u << 27, 0, 0x3f800000u },
        { (1u << 27) + 9, 1u << 27, 0, 0x3f800001u },
        { (1u << 27) + 24, 1u << 27, 0, 0x3f800002u },
        { (1u << 28) - 1, 1u << 27, 0, 0x40000000u },
        { (1u << 28) - 1, 1u << 27, 127, 0x7f800000u },
        { (1u << 28) - 16, 1u << 27, 127, 0x7f7fffffu },
        { (1u << 28) - 1, 1u << 27, -127, 0x00800000u },
        { (1u << 28) - 16, 1u << 27, -127, 0u },
        { 1u << 27, 1u << 27, -126, 0x00800000u },
        { 1u << 27, 1u << 27, -127, 0u },
    };
    int k, directed_count = (int)(sizeof directed / sizeof directed[0]);

    for (k = 0; k < directed_count; k++) {
        uint32_t got = bm_round_ratio(directed[k].t28, directed[k].d28, directed[k].exponent2, 0);
        check(got == directed[k].bits, "division", "directed %d: 0x%08" PRIx32 " instead of 0x%08" PRIx32,
              k, got, directed[k].bits);
        check(reference_fp32(directed[k].t28, directed[k].d28, directed[k].exponent2, 0) == directed[k].bits,
              "division", "directed %d: slow reference disagrees with the table", k);
    }

    for (k = 0; k < 200000; k++) {
        bm_micro winner;
        bm_link link;
        bm_result result;
        int exponent = k % 5 == 0 ? rng_int(255) : 100 + rng_int(60);
        int64_t det = rng_span(1, ((int64_t)1 << rng_int(44)) - 1 + 1);
        int64_t share_v = rng_span(0, det), share_w = rng_span(0, det - share_v);
        int bits = rng_int(63), m, n;
        uint64_t magnitude, t28, d28, v18, w18, d18, u, v;
        uint32_t want;

        memset(&winner, 0, sizeof winner);
        winner.index = rng_int(256);
        winner.back = rng_int(2);
        winner.det = det;
        winner.V = share_v;
        winner.W = share_w;
        winner.U = det - share_v - share_w;
        winner.T = bits == 0 ? 0 : rng_span(-((int64_t)1 << bits) + 1, ((int64_t)1 << bits) - 1);
        winner.hit = 1;
        bm_tile_link(&winner, &link);
        bm_merge(&link, exponent, 0x12345, &result);

        /* reference from the definitions */
        for (m = 62; m >= 0 && !((uint64_t)det >> m); m--)
            ;
        d28 = (uint64_t)floorl(ldexpl((long double)det, 27 - m));
        d18 = d28 / 1024;
        v18 = (uint64_t)floorl(ldexpl((long double)share_v, 17 - m));
        w18 = (uint64_t)floorl(ldexpl((long double)share_w, 17 - m));
        u = v18 * 65536 / d18;
        v = w18 * 65536 / d18;
        if (u > 65535) u = 65535;
        if (v > 65535) v = 65535;
        if (winner.T == 0) {
            want = 0;
        } else {
            magnitude = winner.T < 0 ? (uint64_t)(-winner.T) : (uint64_t)winner.T;
            for (n = 63; !(magnitude >> n); n--)
                ;
            t28 = (uint64_t)floorl(ldexpl((long double)magnitude, 27 - n));
            want = reference_fp32(t28, d28, n - m + exponent - 145, winner.T < 0);
        }
        check(result.hit == 1 && result.index == winner.index && result.back == winner.back
              && result.ray_id == 0x12345, "division", "case %d: fields not carried", k);
        check(result.t == want, "division", "case %d: T %" PRId64 " det %" PRId64 " E %d: t 0x%08" PRIx32
              " instead of 0x%08" PRIx32, k, winner.T, det, exponent, result.t, want);
        check(result.u == u && result.v == v, "division", "case %d: u v %" PRIu32 " %" PRIu32
              " instead of %" PRIu64 " %" PRIu64, k, result.u, result.v, u, v);
    }
    printf("(c) result division: %d directed roundings, 200000 random links\n", directed_count);
}

/* (d) FP32 soft arithmetic against the host's FP32 in the normal range, and the flush rules */
static void check_fp32(void)
{
    static const struct { double exact; uint32_t bits; } flush[] = {
        { 0x1p-126, 0x00800000u },
        { 0x1p-127, 0u },
        { -0x1p-127, 0x80000000u },
        { 0x1.fffffcp-127, 0u },
        { 0x1.ffffffp-127, 0x00800000u },
        { 0x1.ffffff8p-127, 0x00800000u },
        { 0x1.fffffe0p+127, 0x7f7fffffu },
        { 0x1.ffffffp+127, 0x7f800000u },
    };
    int k, count = (int)(sizeof flush / sizeof flush[0]);

    for (k = 0; k < count; k++)
        check(bm_fbits(bm_round_fp32(flush[k].exact)) == flush[k].bits, "fp32", "rounding of %a gives 0x%08" PRIx32,
              flush[k].exact, bm_fbits(bm_round_fp32(flush[k].exact)));
    check(bm_fbits(bm_fsub(bm_ffrom(0x00400000u), 0.0f)) == 0, "fp32", "denormal input not flushed");
    check(bm_fbits(bm_fmul(bm_ffrom(0x00000001u), 0x1p100f)) == 0, "fp32", "denormal input not flushed in a product");
    check(bm_fbits(bm_fmul(0x1p-100f, 0x1p-30f)) == 0, "fp32", "tiny product not flushed");
    check(bm_fbits(bm_fsub(0x1.000002p-126f, 0x1p-126f)) == 0, "fp32", "tiny difference not flushed");
    check(bm_fbits(bm_fmul(bm_ffrom(0x3f7ffffeu), bm_ffrom(0x00800001u))) == 0x00800000u, "fp32",
          "product that rounds up to 2^-126 was flushed");

    for (k = 0; k < 1000000; k++) {
        float a = (float)ldexp(rng_range(-2.0, 2.0), rng_int(100) - 50);
        float b = (float)ldexp(rng_range(-2.0, 2.0), k % 3 == 0 ? rng_int(100) - 50 : rng_int(8) - 4 + ilogbf(a));
        volatile float product, difference;
        if (k % 7 == 0)
            b = a;
        product = a * b;
        difference = a - b;
        if (fpclassify(product) == FP_NORMAL)
            check(bm_fbits(bm_fmul(a, b)) == bm_fbits(product), "fp32", "%a * %a", (double)a, (double)b);
        if (fpclassify(difference) == FP_NORMAL || difference == 0.0f)
            check(bm_fbits(bm_fsub(a, b)) == bm_fbits(difference), "fp32", "%a - %a", (double)a, (double)b);
    }
    printf("(d) FP32 arithmetic: %d flush cases, 1000000 random products and differences\n", count + 5);
}

/* (e) conversions to the shared-exponent formats against exact long double scaling */
static void check_quantize(void)
{
    static const struct { uint32_t t; int exponent; int32_t q; } directed[] = {
        { 0x7f800000u, 130, (1 << 25) - 1 },
        { 0xff800000u, 130, -(1 << 25) },
        { 0x7fc00000u, 130, (1 << 25) - 1 },
        { 0xffc00000u, 130, (1 << 25) - 1 },
        { 0x00400000u, 130, 0 },
        { 0x80000000u, 130, 0 },
    };
    int k, count = (int)(sizeof directed / sizeof directed[0]);

    for (k = 0; k < count; k++)
        check(bm_quantize_t(bm_ffrom(directed[k].t), directed[k].exponent) == directed[k].q, "quantize",
              "t 0x%08" PRIx32 " gives %" PRId32, directed[k].t, bm_quantize_t(bm_ffrom(directed[k].t), directed[k].exponent));

    for (k = 0; k < 1000000; k++) {
        uint32_t bits = (uint32_t)rng_next();
        int field = (int)((bits >> 23) & 0xff), exponent;
        long double scaled, want;
        float value;

        if (field == 255 || field == 0)
            continue;
        value = bm_ffrom(bits);
        exponent = field + rng_int(30);
        if (exponent > 254)
            exponent = 254;
        want = truncl(ldexpl((long double)value, 145 - exponent));
        check(bm_quantize(value, exponent) == (int32_t)want, "quantize", "%a at E %d", (double)value, exponent);

        exponent = rng_int(255);
        scaled = truncl(ldexpl((long double)value, 149 - exponent));
        if (scaled > (1 << 25) - 1)
            scaled = (1 << 25) - 1;
        if (scaled < -(1 << 25))
            scaled = -(1 << 25);
        check(bm_quantize_t(value, exponent) == (int32_t)scaled, "quantize", "t %a at E %d", (double)value, exponent);
    }
    printf("(e) quantization: %d directed, 1000000 random values\n", count);
}

/* (f) lattice: walk order, numbering and consistent winding of inner edges */
static void check_lattice(void)
{
    int seen[BM_MICRO], uses[BM_SCALARS][BM_SCALARS], cycle, index, k;

    memset(seen, 0, sizeof seen);
    for (cycle = 0; cycle < BM_MICRO; cycle++)
        seen[bm_walk_index(cycle)]++;
    for (index = 0; index < BM_MICRO; index++)
        check(seen[index] == 1 && bm_walk_index(bm_walk_cycle(index)) == index, "lattice",
              "index %d walked %d times", index, seen[index]);
    check(bm_walk_index(31) == 59 && bm_walk_index(59) == 31 && bm_walk_index(60) == 60, "lattice",
          "serpentine order broken");
    check(bm_scalar_number(16, 0) == 16 && bm_scalar_number(0, 1) == 17 && bm_scalar_number(0, 16) == 152,
          "lattice", "scalar numbering broken");

    /* each directed edge used once; an inner edge appears in both directions */
    memset(uses, 0, sizeof uses);
    for (index = 0; index < BM_MICRO; index++) {
        int vertex[3][2];
        bm_micro_vertices(index, vertex);
        for (k = 0; k < 3; k++) {
            int from = bm_scalar_number(vertex[k][0], vertex[k][1]);
            int to = bm_scalar_number(vertex[(k + 1) % 3][0], vertex[(k + 1) % 3][1]);
            uses[from][to]++;
        }
    }
    for (k = 0; k < BM_SCALARS * BM_SCALARS; k++)
        check(uses[k / BM_SCALARS][k % BM_SCALARS] <= 1, "lattice", "edge used twice in one direction");
    printf("(f) lattice: walk order, numbering, winding\n");
}

/* (g) committed case files still match the model */
static void check_cases(const char *dir)
{
    int k;

    for (k = 0; k < CASE_COUNT; k++) {
        int loaded = load_case(&current, dir, case_names[k]);
        check(loaded == 0, "cases", "%s/%s cannot be read", dir, case_names[k]);
        if (loaded != 0)
            continue;
        if (bm_plant == 100 && k == 0)
            current.expect[0][0].t ^= 1;
        check(verify_case(&current, 0) == 0, "cases", "%s disagrees with the model", case_names[k]);
    }
    printf("(g) case files in %s\n", dir);
}

static int command_check(int argc, char **argv)
{
    static const struct { const char *name; int value; } plants[] = {
        { "edge", BM_PLANT_EDGE }, { "tie", BM_PLANT_TIE }, { "round", BM_PLANT_ROUND },
        { "range", BM_PLANT_RANGE }, { "quantize", BM_PLANT_QUANT }, { "case", 100 },
    };
    int k;

    if (argc < 3) {
        fprintf(stderr, "usage: %s check CASE_DIR [--plant edge|tie|round|range|quantize|case]\n", argv[0]);
        return 2;
    }
    if (argc >= 5 && strcmp(argv[3], "--plant") == 0) {
        for (k = 0; k < (int)(sizeof plants / sizeof plants[0]); k++)
            if (strcmp(argv[4], plants[k].name) == 0)
                bm_plant = plants[k].value;
        if (bm_plant == BM_PLANT_NONE) {
            fprintf(stderr, "unknown planted fault %s\n", argv[4]);
            return 2;
        }
        printf("planted fault: %s\n", argv[4]);
    }

    rng_seed(0x5e1fc4ec);
    check_watertight();
    check_closest();
    check_division();
    check_fp32();
    check_quantize();
    check_lattice();
    check_cases(argv[2]);
    printf("%d passed, %d failed\n", checks_passed, checks_failed);
    return checks_failed ? 1 : 0;
}

int main(int argc, char **argv)
{
    if (argc >= 3 && strcmp(argv[1], "cases") == 0)
        return command_cases(argv[2]);
    if (argc >= 2 && strcmp(argv[1], "check") == 0)
        return command_check(argc, argv);
    if (argc >= 3 && strcmp(argv[1], "verify") == 0)
        return command_verify(argv[2]);
    if (argc >= 2 && strcmp(argv[1], "debug") == 0)
        return command_debug(argc, argv);
    if (argc >= 2 && strcmp(argv[1], "eval") == 0)
        return command_eval(argc, argv);
    fprintf(stderr,
            "usage: %s cases CASE_DIR\n"
            "       %s check CASE_DIR [--plant NAME]\n"
            "       %s verify CASE_DIR\n"
            "       %s debug CASE_DIR NAME PAIR [--version A|B] [--micro] [--phases K]\n"
            "       %s eval FILL_HEX REQ_HEX [--micro] [--phases K]\n",
            argv[0], argv[0], argv[0], argv[0], argv[0]);
    return 2;
}
