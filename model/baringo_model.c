/* Baringo-MTI reference model: setup, tile walk, closest hit and merge */
#include "baringo_model.h"

#include <float.h>
#include <inttypes.h>
#include <math.h>
#include <string.h>

#if !defined(FLT_EVAL_METHOD) || FLT_EVAL_METHOD != 0
#error "the model needs FP32 and FP64 evaluated in their own formats (FLT_EVAL_METHOD 0)"
#endif

int bm_plant = BM_PLANT_NONE;

/* FP32 soft arithmetic
 *
 * Each operation is done in FP64 and rounded once to a 24-bit significand with an
 * unbounded exponent. FP64 holds a product of two FP32 values exactly and rounds a
 * sum so that the second rounding still gives the correctly rounded FP32 sum. A
 * rounded magnitude below 2^-126 becomes a signed zero, so tininess is taken after
 * rounding. */

uint32_t bm_fbits(float f)
{
    uint32_t bits;
    memcpy(&bits, &f, sizeof bits);
    return bits;
}

float bm_ffrom(uint32_t bits)
{
    float f;
    memcpy(&f, &bits, sizeof f);
    return f;
}

static float flush_input(float a)
{
    if (fpclassify(a) == FP_SUBNORMAL)
        return signbit(a) ? -0.0f : 0.0f;
    return a;
}

float bm_round_fp32(double exact)
{
    int exponent;
    double fraction, significand, rounded;

    if (exact == 0.0 || isnan(exact) || isinf(exact))
        return (float)exact;
    fraction = frexp(exact, &exponent);
    significand = nearbyint(ldexp(fraction, 24));
    rounded = ldexp(significand, exponent - 24);
    if (fabs(rounded) < 0x1p-126)
        return signbit(exact) ? -0.0f : 0.0f;
    if (fabs(rounded) > FLT_MAX)
        return signbit(exact) ? -INFINITY : INFINITY;
    return (float)rounded;
}

float bm_fsub(float a, float b)
{
    return bm_round_fp32((double)flush_input(a) - (double)flush_input(b));
}

float bm_fmul(float a, float b)
{
    return bm_round_fp32((double)flush_input(a) * (double)flush_input(b));
}

/* bit fields */

void bm_set_bits(uint32_t *words, int lsb, int width, uint64_t value)
{
    int bit;

    for (bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        uint32_t mask = 1u << (position & 31);
        if ((value >> bit) & 1)
            words[position >> 5] |= mask;
        else
            words[position >> 5] &= ~mask;
    }
}

uint64_t bm_get_bits(const uint32_t *words, int lsb, int width)
{
    uint64_t value = 0;
    int bit;

    for (bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        value |= (uint64_t)((words[position >> 5] >> (position & 31)) & 1) << bit;
    }
    return value;
}

/* packing */

void bm_pack_request(const bm_request *request, uint32_t words[BM_REQ_WORDS])
{
    int k;

    memset(words, 0, BM_REQ_WORDS * sizeof words[0]);
    for (k = 0; k < 3; k++) {
        words[k] = bm_fbits(request->origin[k]);
        words[3 + k] = bm_fbits(request->shear[k]);
    }
    words[6] = bm_fbits(request->tmin);
    words[7] = bm_fbits(request->tmax);
    bm_set_bits(words, 256, 2, (uint64_t)request->axis[0]);
    bm_set_bits(words, 258, 2, (uint64_t)request->axis[1]);
    bm_set_bits(words, 260, 2, (uint64_t)request->axis[2]);
    bm_set_bits(words, 262, 6, (uint64_t)request->slot);
    bm_set_bits(words, 268, 20, request->ray_id);
}

void bm_unpack_request(const uint32_t words[BM_REQ_WORDS], bm_request *request)
{
    int k;

    for (k = 0; k < 3; k++) {
        request->origin[k] = bm_ffrom(words[k]);
        request->shear[k] = bm_ffrom(words[3 + k]);
    }
    request->tmin = bm_ffrom(words[6]);
    request->tmax = bm_ffrom(words[7]);
    request->axis[0] = (int)bm_get_bits(words, 256, 2);
    request->axis[1] = (int)bm_get_bits(words, 258, 2);
    request->axis[2] = (int)bm_get_bits(words, 260, 2);
    request->slot = (int)bm_get_bits(words, 262, 6);
    request->ray_id = (uint32_t)bm_get_bits(words, 268, 20);
}

/* Only the used fields are written, so unused bits keep what the caller put there. */
void bm_pack_subtriangle(const bm_subtriangle *sub, bm_slot_words *words)
{
    int corner, k, n;

    for (corner = 0; corner < 3; corner++)
        for (k = 0; k < 3; k++) {
            words->beat[corner][k] = bm_fbits(sub->base[corner][k]);
            words->beat[corner][3 + k] = bm_fbits(sub->direction[corner][k]);
        }
    for (n = 0; n < BM_SCALARS; n++)
        bm_set_bits(words->beat[3 + n / 23], 11 * (n % 23), 11, sub->scalar[n]);
}

void bm_unpack_subtriangle(const bm_slot_words *words, bm_subtriangle *sub)
{
    int corner, k, n;

    for (corner = 0; corner < 3; corner++)
        for (k = 0; k < 3; k++) {
            sub->base[corner][k] = bm_ffrom(words->beat[corner][k]);
            sub->direction[corner][k] = bm_ffrom(words->beat[corner][3 + k]);
        }
    for (n = 0; n < BM_SCALARS; n++)
        sub->scalar[n] = (uint16_t)bm_get_bits(words->beat[3 + n / 23], 11 * (n % 23), 11);
}

void bm_pack_result(const bm_result *result, uint32_t words[BM_RES_WORDS])
{
    memset(words, 0, BM_RES_WORDS * sizeof words[0]);
    bm_set_bits(words, 0, 20, result->ray_id);
    bm_set_bits(words, 20, 1, (uint64_t)result->hit);
    bm_set_bits(words, 21, 1, (uint64_t)result->back);
    bm_set_bits(words, 22, 32, result->t);
    bm_set_bits(words, 54, 8, (uint64_t)result->index);
    bm_set_bits(words, 62, 16, result->u);
    bm_set_bits(words, 78, 16, result->v);
}

/* lattice */

int bm_scalar_number(int i, int j)
{
    return 17 * j - j * (j - 1) / 2 + i;
}

static int strip_start(int j)
{
    return 32 * j - j * j;
}

static int strip_of(int index)
{
    int j = 0;

    while (j < 15 && strip_start(j + 1) <= index)
        j++;
    return j;
}

int bm_walk_index(int cycle)
{
    int j = strip_of(cycle);
    int length = 31 - 2 * j;
    int step = cycle - strip_start(j);

    return strip_start(j) + ((j & 1) ? length - 1 - step : step);
}

int bm_walk_cycle(int index)
{
    /* the serpentine walk is its own inverse within a strip */
    return bm_walk_index(index);
}

void bm_micro_vertices(int index, int vertex[3][2])
{
    int j = strip_of(index);
    int k = index - strip_start(j);
    int c;

    if ((k & 1) == 0) {
        c = k / 2;
        vertex[0][0] = c;     vertex[0][1] = j;
        vertex[1][0] = c + 1; vertex[1][1] = j;
        vertex[2][0] = c;     vertex[2][1] = j + 1;
    } else {
        c = (k - 1) / 2;
        vertex[0][0] = c + 1; vertex[0][1] = j;
        vertex[1][0] = c + 1; vertex[1][1] = j + 1;
        vertex[2][0] = c;     vertex[2][1] = j + 1;
    }
}

/* setup */

static float permuted(const float v[3], int axis)
{
    return v[axis > 2 ? 2 : axis];
}

int bm_shared_exponent(const float ray[18])
{
    int exponent = 0;
    int k;

    for (k = 0; k < 18; k++) {
        int field = (int)((bm_fbits(ray[k]) >> 23) & 0xff);
        if (field > exponent)
            exponent = field;
    }
    return exponent;
}

int32_t bm_quantize(float value, int exponent)
{
    uint32_t bits = bm_fbits(value);
    int field = (int)((bits >> 23) & 0xff);
    int shift = 5 + exponent - field;
    int32_t significand, q;

    if (field == 0 || shift >= 24)
        return 0;
    significand = (int32_t)((bits & 0x7fffff) | 0x800000);
    if (bm_plant == BM_PLANT_QUANT && shift > 0)
        q = (significand + (1 << (shift - 1))) >> shift;
    else
        q = significand >> shift;
    return (bits >> 31) ? -q : q;
}

int32_t bm_quantize_t(float t, int exponent)
{
    const int64_t high = (1 << 25) - 1;
    const int64_t low = -(1 << 25);
    uint32_t bits = bm_fbits(t);
    int field = (int)((bits >> 23) & 0xff);
    int negative = (int)(bits >> 31);
    int64_t magnitude;
    int shift;

    if (field == 0)
        return 0;
    if (field == 255) {
        if ((bits & 0x7fffff) != 0 || !negative)
            return (int32_t)high;
        return (int32_t)low;
    }
    shift = field - 1 - exponent;
    magnitude = (int64_t)((bits & 0x7fffff) | 0x800000);
    if (shift >= 2)
        return (int32_t)(negative ? low : high);
    if (shift >= 0)
        magnitude <<= shift;
    else if (shift > -24)
        magnitude >>= -shift;
    else
        magnitude = 0;
    if (negative)
        return (int32_t)(-magnitude < low ? low : -magnitude);
    return (int32_t)(magnitude > high ? high : magnitude);
}

void bm_setup_pair(const bm_request *request, const bm_subtriangle *sub, bm_setup *setup)
{
    int corner, k;

    for (corner = 0; corner < 3; corner++) {
        float a[3], ax, ay, az, ex, ey, ez;
        float *base = &setup->ray[3 * corner];
        float *direction = &setup->ray[9 + 3 * corner];

        for (k = 0; k < 3; k++)
            a[k] = bm_fsub(sub->base[corner][k], request->origin[k]);
        ax = permuted(a, request->axis[0]);
        ay = permuted(a, request->axis[1]);
        az = permuted(a, request->axis[2]);
        base[0] = bm_fsub(ax, bm_fmul(request->shear[0], az));
        base[1] = bm_fsub(ay, bm_fmul(request->shear[1], az));
        base[2] = bm_fmul(request->shear[2], az);

        ex = permuted(sub->direction[corner], request->axis[0]);
        ey = permuted(sub->direction[corner], request->axis[1]);
        ez = permuted(sub->direction[corner], request->axis[2]);
        direction[0] = bm_fsub(ex, bm_fmul(request->shear[0], ez));
        direction[1] = bm_fsub(ey, bm_fmul(request->shear[1], ez));
        direction[2] = bm_fmul(request->shear[2], ez);
    }

    setup->exponent = bm_shared_exponent(setup->ray);
    for (k = 0; k < 18; k++)
        setup->q[k] = bm_quantize(setup->ray[k], setup->exponent);
    setup->tminq = bm_quantize_t(request->tmin, setup->exponent);
    setup->tmaxq = bm_quantize_t(request->tmax, setup->exponent);
}

/* tile */

static int64_t floor_shift(int64_t value, int shift)
{
    int64_t divisor = (int64_t)1 << shift;
    int64_t quotient = value / divisor;

    if (value % divisor != 0 && value < 0)
        quotient--;
    return quotient;
}

void bm_tile_vertices(const int32_t q[18], const uint16_t scalar[BM_SCALARS], int64_t P[BM_SCALARS][3])
{
    int i, j, k;

    for (j = 0; j <= 16; j++)
        for (i = 0; i + j <= 16; i++) {
            int n = bm_scalar_number(i, j);
            for (k = 0; k < 3; k++) {
                int64_t b0 = q[k], b1 = q[3 + k], b2 = q[6 + k];
                int64_t d0 = q[9 + k], d1 = q[12 + k], d2 = q[15 + k];
                int64_t base16 = 16 * b0 + i * (b1 - b0) + j * (b2 - b0);
                int64_t direction16 = 16 * d0 + i * (d1 - d0) + j * (d2 - d0);
                int64_t base = floor_shift(base16 + 8, 4);
                int64_t direction = floor_shift(direction16 + 8, 4);
                P[n][k] = base + floor_shift((int64_t)scalar[n] * direction + 1024, 11);
            }
        }
}

static int accept(int64_t edge, int64_t ex, int64_t ey)
{
    if (bm_plant == BM_PLANT_EDGE)
        return edge >= 0;
    return edge > 0 || (edge == 0 && (ey > 0 || (ey == 0 && ex > 0)));
}

void bm_tile_micro(int64_t P[BM_SCALARS][3], int index, int32_t tminq, int32_t tmaxq, bm_micro *micro)
{
    const int64_t *A, *B, *C;
    int64_t sign;
    bm_wide depth16, low, high;
    int corner, k;

    micro->index = index;
    micro->cycle = bm_walk_cycle(index);
    bm_micro_vertices(index, micro->vertex);
    for (corner = 0; corner < 3; corner++)
        for (k = 0; k < 3; k++)
            micro->P[corner][k] = P[bm_scalar_number(micro->vertex[corner][0], micro->vertex[corner][1])][k];
    A = micro->P[0];
    B = micro->P[1];
    C = micro->P[2];

    micro->U = C[0] * B[1] - C[1] * B[0];
    micro->V = A[0] * C[1] - A[1] * C[0];
    micro->W = B[0] * A[1] - B[1] * A[0];
    micro->det = micro->U + micro->V + micro->W;
    micro->back = micro->det < 0;
    if (micro->back) {
        micro->U = -micro->U;
        micro->V = -micro->V;
        micro->W = -micro->W;
        micro->det = -micro->det;
    }

    /* edges B->C, C->A, A->B, reversed for a back face */
    sign = micro->back ? -1 : 1;
    micro->inside = micro->det != 0
        && accept(micro->U, sign * (C[0] - B[0]), sign * (C[1] - B[1]))
        && accept(micro->V, sign * (A[0] - C[0]), sign * (A[1] - C[1]))
        && accept(micro->W, sign * (B[0] - A[0]), sign * (B[1] - A[1]));

    micro->T = micro->U * A[2] + micro->V * B[2] + micro->W * C[2];
    depth16 = (bm_wide)micro->T * 16;
    low = (bm_wide)tminq * micro->det;
    high = (bm_wide)tmaxq * micro->det;
    if (bm_plant == BM_PLANT_RANGE)
        micro->in_range = depth16 > low && depth16 <= high;
    else
        micro->in_range = depth16 >= low && depth16 <= high;
    micro->hit = micro->det != 0 && micro->inside && micro->in_range;
}

/* a is closer than b: smaller T/det, or equal T/det and lower index */
int bm_closer(const bm_micro *a, const bm_micro *b)
{
    bm_wide left = (bm_wide)a->T * b->det;
    bm_wide right = (bm_wide)b->T * a->det;

    if (left != right)
        return left < right;
    if (bm_plant == BM_PLANT_TIE)
        return a->index > b->index;
    return a->index < b->index;
}

int bm_closest_hit(const bm_micro micro[BM_MICRO], int phases, int *phase_best)
{
    int cycle, phase, winner = -1;

    for (phase = 0; phase < phases; phase++)
        phase_best[phase] = -1;

    /* interleaved partial bests along the walk */
    for (cycle = 0; cycle < BM_MICRO; cycle++) {
        int index = bm_walk_index(cycle);
        phase = cycle % phases;
        if (!micro[index].hit)
            continue;
        if (phase_best[phase] < 0 || bm_closer(&micro[index], &micro[phase_best[phase]]))
            phase_best[phase] = index;
    }

    /* merge after the walk */
    for (phase = 0; phase < phases; phase++) {
        int index = phase_best[phase];
        if (index >= 0 && (winner < 0 || bm_closer(&micro[index], &micro[winner])))
            winner = index;
    }
    return winner;
}

static int msb64(uint64_t value)
{
    int bit = -1;

    while (value) {
        value >>= 1;
        bit++;
    }
    return bit;
}

static uint64_t scale_to(uint64_t value, int shift)
{
    return shift >= 0 ? value << shift : value >> -shift;
}

void bm_tile_link(const bm_micro *winner, bm_link *link)
{
    int m, n;
    uint64_t magnitude;

    memset(link, 0, sizeof *link);
    if (!winner)
        return;

    link->hit = 1;
    link->back = winner->back;
    link->index = winner->index;
    link->U = winner->U;
    link->V = winner->V;
    link->W = winner->W;
    link->det = winner->det;
    link->T = winner->T;

    m = msb64((uint64_t)winner->det);
    link->d28 = (uint32_t)scale_to((uint64_t)winner->det, 27 - m);
    link->v18 = (uint32_t)scale_to((uint64_t)winner->V, 17 - m);
    link->w18 = (uint32_t)scale_to((uint64_t)winner->W, 17 - m);
    if (winner->T == 0) {
        link->t_zero = 1;
    } else {
        link->t_sign = winner->T < 0;
        magnitude = winner->T < 0 ? (uint64_t)0 - (uint64_t)winner->T : (uint64_t)winner->T;
        n = msb64(magnitude);
        link->t28 = (uint32_t)scale_to(magnitude, 27 - n);
        link->shift = n - m;
    }

    bm_set_bits(link->beat[0], 0, 1, 1);
    bm_set_bits(link->beat[0], 1, 1, (uint64_t)link->back);
    bm_set_bits(link->beat[0], 2, 8, (uint64_t)link->index);
    bm_set_bits(link->beat[0], 10, 1, (uint64_t)link->t_sign);
    bm_set_bits(link->beat[0], 11, 1, (uint64_t)link->t_zero);
    bm_set_bits(link->beat[0], 12, 28, link->t28);
    bm_set_bits(link->beat[0], 40, 8, (uint64_t)(link->shift & 0xff));
    bm_set_bits(link->beat[1], 0, 28, link->d28);
    bm_set_bits(link->beat[1], 28, 18, link->v18);
    bm_set_bits(link->beat[1], 46, 18, link->w18);
}

/* merge */

/* FP32 nearest-even of (t28 / d28) * 2^exponent2, both in [2^27, 2^28) */
uint32_t bm_round_ratio(uint32_t t28, uint32_t d28, int exponent2, int negative)
{
    uint64_t numerator, quotient, remainder;
    int exponent = exponent2, field;
    uint32_t sign = negative ? 0x80000000u : 0;

    if (t28 >= d28) {
        numerator = (uint64_t)t28 << 23;
    } else {
        numerator = (uint64_t)t28 << 24;
        exponent--;
    }
    quotient = numerator / d28;
    remainder = numerator % d28;
    if (bm_plant != BM_PLANT_ROUND) {
        if (2 * remainder > d28 || (2 * remainder == d28 && (quotient & 1)))
            quotient++;
    }
    if (quotient == (1u << 24)) {
        quotient = 1u << 23;
        exponent++;
    }
    field = exponent + 127;
    if (field < 1)
        return sign;
    if (field > 254)
        return sign | 0x7f800000u;
    return sign | ((uint32_t)field << 23) | (uint32_t)(quotient & 0x7fffff);
}

void bm_merge(const bm_link *link, int exponent, uint32_t ray_id, bm_result *result)
{
    uint32_t d18;

    memset(result, 0, sizeof *result);
    result->ray_id = ray_id & 0xfffff;
    if (!link->hit)
        return;

    result->hit = 1;
    result->back = link->back;
    result->index = link->index;
    if (!link->t_zero)
        result->t = bm_round_ratio(link->t28, link->d28, link->shift + exponent - 145, link->t_sign);
    d18 = link->d28 >> 10;
    result->u = (uint32_t)(((uint64_t)link->v18 << 16) / d18);
    result->v = (uint32_t)(((uint64_t)link->w18 << 16) / d18);
    if (result->u > 65535)
        result->u = 65535;
    if (result->v > 65535)
        result->v = 65535;
}

/* whole pair */

void bm_evaluate(const bm_request *request, const bm_subtriangle *sub, int phases, bm_pair_eval *eval)
{
    static int64_t P[BM_SCALARS][3];
    int index;

    if (phases < 1)
        phases = 1;
    if (phases > 64)
        phases = 64;
    bm_setup_pair(request, sub, &eval->setup);
    bm_tile_vertices(eval->setup.q, sub->scalar, P);
    for (index = 0; index < BM_MICRO; index++)
        bm_tile_micro(P, index, eval->setup.tminq, eval->setup.tmaxq, &eval->micro[index]);
    eval->winner = bm_closest_hit(eval->micro, phases, eval->phase_best);

    /* other hits at exactly the winner's T/det, for the case notes */
    eval->tie_count = 0;
    if (eval->winner >= 0) {
        const bm_micro *best = &eval->micro[eval->winner];
        for (index = 0; index < BM_MICRO; index++) {
            const bm_micro *other = &eval->micro[index];
            if (index != eval->winner && other->hit
                && (bm_wide)other->T * best->det == (bm_wide)best->T * other->det)
                eval->tie_index[eval->tie_count++] = index;
        }
    }

    bm_tile_link(eval->winner >= 0 ? &eval->micro[eval->winner] : NULL, &eval->link);
    bm_merge(&eval->link, eval->setup.exponent, request->ray_id, &eval->result);
}

/* debug print */

static void print_float(FILE *out, const char *label, float value)
{
    fprintf(out, "  %-10s 0x%08" PRIx32 "  %.9g\n", label, bm_fbits(value), (double)value);
}

static void print_micro(FILE *out, const bm_micro *micro)
{
    int corner;

    fprintf(out, "  micro %3d cycle %3d  det %" PRId64 "  back %d inside %d range %d hit %d\n",
            micro->index, micro->cycle, micro->det, micro->back, micro->inside, micro->in_range, micro->hit);
    for (corner = 0; corner < 3; corner++)
        fprintf(out, "    %c (%2d,%2d)  P %" PRId64 " %" PRId64 " %" PRId64 "\n", "ABC"[corner],
                micro->vertex[corner][0], micro->vertex[corner][1],
                micro->P[corner][0], micro->P[corner][1], micro->P[corner][2]);
    fprintf(out, "    U %" PRId64 "  V %" PRId64 "  W %" PRId64 "  T %" PRId64 "\n",
            micro->U, micro->V, micro->W, micro->T);
}

void bm_print_eval(FILE *out, const bm_request *request, const bm_pair_eval *eval, int phases, int per_micro)
{
    static const char *names[18] = {
        "b0x", "b0y", "b0z", "b1x", "b1y", "b1z", "b2x", "b2y", "b2z",
        "d0x", "d0y", "d0z", "d1x", "d1y", "d1z", "d2x", "d2y", "d2z"
    };
    uint32_t words[BM_REQ_WORDS], res[BM_RES_WORDS];
    int k;

    bm_pack_request(request, words);
    fprintf(out, "request ray_id 0x%05" PRIx32 " slot %d axes kx %d ky %d kz %d\n",
            request->ray_id, request->slot, request->axis[0], request->axis[1], request->axis[2]);
    fprintf(out, "  req_data   0x");
    for (k = BM_REQ_WORDS - 1; k >= 0; k--)
        fprintf(out, "%08" PRIx32, words[k]);
    fprintf(out, "\n");
    print_float(out, "origin x", request->origin[0]);
    print_float(out, "origin y", request->origin[1]);
    print_float(out, "origin z", request->origin[2]);
    print_float(out, "shear x", request->shear[0]);
    print_float(out, "shear y", request->shear[1]);
    print_float(out, "shear z", request->shear[2]);
    print_float(out, "tmin", request->tmin);
    print_float(out, "tmax", request->tmax);

    fprintf(out, "setup\n");
    for (k = 0; k < 18; k++)
        fprintf(out, "  %-4s 0x%08" PRIx32 "  %-16.9g  q %8" PRId32 "  (0x%05" PRIx32 ")\n", names[k],
                bm_fbits(eval->setup.ray[k]), (double)eval->setup.ray[k], eval->setup.q[k],
                (uint32_t)eval->setup.q[k] & 0xfffff);
    fprintf(out, "  E %d\n", eval->setup.exponent);
    fprintf(out, "  tminq %" PRId32 " (0x%07" PRIx32 ")  tmaxq %" PRId32 " (0x%07" PRIx32 ")\n",
            eval->setup.tminq, (uint32_t)eval->setup.tminq & 0x3ffffff,
            eval->setup.tmaxq, (uint32_t)eval->setup.tmaxq & 0x3ffffff);

    if (per_micro) {
        fprintf(out, "walk\n");
        for (k = 0; k < BM_MICRO; k++)
            print_micro(out, &eval->micro[bm_walk_index(k)]);
    }

    fprintf(out, "partial bests (%d phases, phase = walk cycle mod %d)\n", phases, phases);
    for (k = 0; k < phases; k++)
        fprintf(out, "  phase %d: %d\n", k, eval->phase_best[k]);

    if (eval->winner >= 0) {
        fprintf(out, "winner\n");
        print_micro(out, &eval->micro[eval->winner]);
        fprintf(out, "  ties at equal T/det:");
        for (k = 0; k < eval->tie_count; k++)
            fprintf(out, " %d", eval->tie_index[k]);
        fprintf(out, "%s\n", eval->tie_count ? "" : " none");
    } else {
        fprintf(out, "winner none\n");
    }

    fprintf(out, "link\n");
    fprintf(out, "  beat0 0x%08" PRIx32 "%08" PRIx32 "  beat1 0x%08" PRIx32 "%08" PRIx32 "\n",
            eval->link.beat[0][1], eval->link.beat[0][0], eval->link.beat[1][1], eval->link.beat[1][0]);
    fprintf(out, "  hit %d back %d index %d sign %d zero %d T28 0x%07" PRIx32 " n-m %d\n",
            eval->link.hit, eval->link.back, eval->link.index, eval->link.t_sign, eval->link.t_zero,
            eval->link.t28, eval->link.shift);
    fprintf(out, "  D28 0x%07" PRIx32 " V18 0x%05" PRIx32 " W18 0x%05" PRIx32 "\n",
            eval->link.d28, eval->link.v18, eval->link.w18);

    bm_pack_result(&eval->result, res);
    fprintf(out, "result\n");
    fprintf(out, "  res_data 0x%08" PRIx32 "%08" PRIx32 "%08" PRIx32 "\n", res[2], res[1], res[0]);
    fprintf(out, "  hit %d back %d t 0x%08" PRIx32 " (%.9g) index %d u %" PRIu32 " v %" PRIu32 "\n",
            eval->result.hit, eval->result.back, eval->result.t, (double)bm_ffrom(eval->result.t),
            eval->result.index, eval->result.u, eval->result.v);
}
