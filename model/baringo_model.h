/* Baringo-MTI bit-exact reference model */
#ifndef BARINGO_MODEL_H
#define BARINGO_MODEL_H

#include <stdint.h>
#include <stdio.h>

/* exact products up to 108 bits */
__extension__ typedef __int128 bm_wide;

#define BM_SCALARS 153
#define BM_MICRO 256
#define BM_REQ_WORDS 9
#define BM_RES_WORDS 3
#define BM_BEAT_WORDS 8
#define BM_FILL_BITS 2568
#define BM_FILL_WORDS 81
#define BM_PAIR_BITS 480
#define BM_PAIR_WORDS 15

/* req_data and fill beats as little-endian 32-bit words */
typedef struct {
    float origin[3];
    float shear[3];
    float tmin, tmax;
    int axis[3];
    int slot;
    uint32_t ray_id;
} bm_request;

typedef struct {
    uint32_t beat[10][BM_BEAT_WORDS];
} bm_slot_words;

typedef struct {
    float base[3][3];
    float direction[3][3];
    uint16_t scalar[BM_SCALARS];
} bm_subtriangle;

/* setup unit output */
typedef struct {
    float ray[18];
    int exponent;
    int32_t q[18];
    int32_t tminq, tmaxq;
} bm_setup;

/* one micro-triangle as the tile evaluates it */
typedef struct {
    int index, cycle;
    int vertex[3][2];
    int64_t P[3][3];
    int64_t U, V, W, det, T;
    int back, inside, in_range, hit;
} bm_micro;

/* tile result link, both beats decoded */
typedef struct {
    int hit, back, index;
    int64_t U, V, W, det, T;
    int t_sign, t_zero;
    uint32_t t28, d28, v18, w18;
    int shift;
    uint32_t beat[2][2];
} bm_link;

typedef struct {
    uint32_t ray_id;
    int hit, back, index;
    uint32_t t;
    uint32_t u, v;
} bm_result;

/* complete evaluation of one pair */
typedef struct {
    bm_setup setup;
    bm_micro micro[BM_MICRO];
    int phase_best[64];
    int winner;
    int tie_count;
    int tie_index[BM_MICRO];
    bm_link link;
    bm_result result;
} bm_pair_eval;

/* FP32 with denormals flushed */
float bm_fsub(float a, float b);
float bm_fmul(float a, float b);
float bm_round_fp32(double exact);
uint32_t bm_fbits(float f);
float bm_ffrom(uint32_t bits);

/* bit fields of word arrays */
void bm_set_bits(uint32_t *words, int lsb, int width, uint64_t value);
uint64_t bm_get_bits(const uint32_t *words, int lsb, int width);

/* packing */
void bm_pack_request(const bm_request *request, uint32_t words[BM_REQ_WORDS]);
void bm_unpack_request(const uint32_t words[BM_REQ_WORDS], bm_request *request);
void bm_pack_subtriangle(const bm_subtriangle *sub, bm_slot_words *words);
void bm_unpack_subtriangle(const bm_slot_words *words, bm_subtriangle *sub);
void bm_pack_result(const bm_result *result, uint32_t words[BM_RES_WORDS]);

/* lattice */
int bm_scalar_number(int i, int j);
int bm_walk_index(int cycle);
int bm_walk_cycle(int index);
void bm_micro_vertices(int index, int vertex[3][2]);

/* stages */
void bm_setup_pair(const bm_request *request, const bm_subtriangle *sub, bm_setup *setup);
int bm_shared_exponent(const float ray[18]);
int32_t bm_quantize(float value, int exponent);
int32_t bm_quantize_t(float t, int exponent);
void bm_tile_vertices(const int32_t q[18], const uint16_t scalar[BM_SCALARS], int64_t P[BM_SCALARS][3]);
void bm_tile_micro(int64_t P[BM_SCALARS][3], int index, int32_t tminq, int32_t tmaxq, bm_micro *micro);
int bm_closer(const bm_micro *a, const bm_micro *b);
int bm_closest_hit(const bm_micro micro[BM_MICRO], int phases, int *phase_best);
void bm_tile_link(const bm_micro *winner, bm_link *link);
uint32_t bm_round_ratio(uint32_t t28, uint32_t d28, int exponent2, int negative);
void bm_merge(const bm_link *link, int exponent, uint32_t ray_id, bm_result *result);

/* whole pair */
void bm_evaluate(const bm_request *request, const bm_subtriangle *sub, int phases, bm_pair_eval *eval);
void bm_print_eval(FILE *out, const bm_request *request, const bm_pair_eval *eval, int phases, int per_micro);

/* planted faults, only for showing that the self-checks catch them */
extern int bm_plant;
enum { BM_PLANT_NONE, BM_PLANT_EDGE, BM_PLANT_TIE, BM_PLANT_ROUND, BM_PLANT_RANGE, BM_PLANT_QUANT };

#endif
