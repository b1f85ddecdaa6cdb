/* Bonito-HCF reference model */

#include <inttypes.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define TRACK_PLACES 256
#define MAX_LAMBDAS 64
#define MAX_FILE_VALUES 65536

enum kind { KIND_PROTON = 0, KIND_PION = 1, KIND_OTHER = 2, KIND_MARKER = 3 };
enum record_type { RECORD_LAMBDA = 0, RECORD_XI = 1, RECORD_END = 2 };

/* register byte addresses */
enum address {
    ADDR_CTRL = 0x04,
    ADDR_SECTOR = 0x0C,
    ADDR_LAM_DCA2 = 0x10,
    ADDR_LAM_ZLO = 0x14,
    ADDR_LAM_ZHI = 0x18,
    ADDR_LAM_M2LO = 0x1C,
    ADDR_LAM_M2HI = 0x20,
    ADDR_XI_DCA2 = 0x24,
    ADDR_XI_ZLO = 0x28,
    ADDR_XI_ZHI = 0x2C,
    ADDR_XI_M2LO = 0x30,
    ADDR_XI_M2HI = 0x34
};

struct line {
    int64_t x, y, tx, ty;
    int64_t px, py, pz, e;
};

struct input_record {
    int last;
    int kind;
    struct line track;
};

struct cuts {
    int64_t dca2, zlo, zhi, m2lo, m2hi;
};

struct config {
    int64_t sector;
    struct cuts lambda;
    struct cuts xi;
};

struct config_write {
    unsigned event;
    unsigned address;
    uint32_t data;
};

struct lambda {
    int proton;
    int pion;
    int64_t mass_code;
    int64_t vz, vx, vy;
    struct line line;
};

/* bits 63:0 and 111:64 of a chain record */
struct record {
    uint64_t low;
    uint64_t high;
};

struct record_list {
    struct record *items;
    size_t count;
    size_t capacity;
};

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "bonito_model: %s%s%s\n", message, detail ? " " : "", detail ? detail : "");
    exit(1);
}

/* Shift right toward minus infinity, independent of how C shifts negative values. */
static int64_t shift_down(int64_t value, int bits)
{
    if (value >= 0)
        return value >> bits;
    return -(((-value) - 1) >> bits) - 1;
}

/* Floor division by a positive divisor. */
static int64_t floor_divide(int64_t dividend, int64_t divisor)
{
    int64_t quotient = dividend / divisor;
    if (dividend % divisor != 0 && dividend < 0)
        quotient -= 1;
    return quotient;
}

static int64_t limit(int64_t value, int64_t low, int64_t high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

/* Pair test */

struct geometry {
    int64_t dot;
    int64_t s;
};

static void pair_geometry(const struct line *held, const struct line *pion, struct geometry *geometry,
                          int64_t *cross)
{
    int64_t dx = held->x - pion->x;
    int64_t dy = held->y - pion->y;
    int64_t dtx = held->tx - pion->tx;
    int64_t dty = held->ty - pion->ty;

    *cross = dx * dty - dy * dtx;
    geometry->dot = dx * dtx + dy * dty;
    geometry->s = dtx * dtx + dty * dty;
}

static int pair_passes(const struct line *held, const struct line *pion, const struct cuts *cuts, int64_t zhi)
{
    struct geometry geometry;
    int64_t cross;
    pair_geometry(held, pion, &geometry, &cross);

    /* narrow to multiplier width */
    int64_t sn = geometry.s >> 12;
    if (sn == 0 || sn >= ((int64_t)1 << 18))
        return 0;
    int64_t crossn = shift_down(cross, 12);
    if (crossn < -((int64_t)1 << 17) || crossn > ((int64_t)1 << 17) - 1)
        return 0;
    int64_t cross2 = crossn * crossn;

    /* closest approach */
    if (cross2 * 4096 > cuts->dca2 * sn)
        return 0;

    /* decay point between the downstream cuts */
    int64_t depth = -geometry.dot;
    if (depth < cuts->zlo * sn || depth > zhi * sn)
        return 0;
    return 1;
}

/* Invariant mass */

static int64_t mass_squared(const struct line *first, int64_t scale, const struct line *second)
{
    int64_t e = first->e * scale + second->e;
    int64_t px = first->px * scale + second->px;
    int64_t py = first->py * scale + second->py;
    int64_t pz = first->pz * scale + second->pz;
    return e * e - px * px - py * py - pz * pz;
}

static int64_t mass_code(int64_t m2)
{
    return limit(shift_down(m2, 4), 0, ((int64_t)1 << 20) - 1);
}

/* Lambda line */

static void build_lambda(const struct line *p, const struct line *q, struct lambda *lambda)
{
    struct geometry geometry;
    int64_t cross;
    pair_geometry(p, q, &geometry, &cross);
    if (geometry.s == 0)
        fail("internal error: Lambda from parallel lines", NULL);

    /* vertex */
    int64_t vz = limit(floor_divide(-geometry.dot * 4096, geometry.s), 0, 65535);
    int64_t vx = limit(shift_down((p->x + q->x) * 4096 + (p->tx + q->tx) * vz, 13), -32768, 32767);
    int64_t vy = limit(shift_down((p->y + q->y) * 4096 + (p->ty + q->ty) * vz, 13), -32768, 32767);

    /* summed momentum at 1 MeV */
    int64_t px = p->px + q->px;
    int64_t py = p->py + q->py;
    int64_t pz = p->pz + q->pz;
    int64_t e = p->e + q->e;

    /* slopes */
    int64_t tx = 0;
    int64_t ty = 0;
    if (pz != 0) {
        tx = limit(floor_divide(px * 16384, pz), -32768, 32767);
        ty = limit(floor_divide(py * 16384, pz), -32768, 32767);
    }

    /* line at z = 0, momentum at 2 MeV */
    lambda->line.x = limit(shift_down(vx * 4096 - tx * vz, 12), -32768, 32767);
    lambda->line.y = limit(shift_down(vy * 4096 - ty * vz, 12), -32768, 32767);
    lambda->line.tx = tx;
    lambda->line.ty = ty;
    lambda->line.px = shift_down(px, 1);
    lambda->line.py = shift_down(py, 1);
    lambda->line.pz = shift_down(pz, 1);
    lambda->line.e = shift_down(e, 1);
    lambda->vz = vz;
    lambda->vx = vx;
    lambda->vy = vy;
}

/* Records */

static void put_field(struct record *record, int lsb, int width, int64_t value)
{
    for (int bit = 0; bit < width; bit++) {
        uint64_t one = ((uint64_t)value >> bit) & 1u;
        int position = lsb + bit;
        if (position < 64)
            record->low |= one << position;
        else
            record->high |= one << (position - 64);
    }
}

static int64_t saturate(int64_t value, int width)
{
    return limit(value, 0, ((int64_t)1 << width) - 1);
}

static struct record record_header(int type, int64_t sector, unsigned event_number)
{
    struct record record = { 0, 0 };
    put_field(&record, 110, 2, type);
    put_field(&record, 106, 4, sector);
    put_field(&record, 90, 16, event_number);
    return record;
}

static void append(struct record_list *list, struct record record)
{
    if (list->count == list->capacity) {
        list->capacity = list->capacity ? 2 * list->capacity : 1024;
        list->items = realloc(list->items, list->capacity * sizeof *list->items);
        if (!list->items)
            fail("out of memory", NULL);
    }
    list->items[list->count++] = record;
}

/* Configuration */

static void default_config(struct config *config)
{
    config->sector = 0;
    config->lambda.dca2 = 0x0400;
    config->lambda.zlo = 0x0028;
    config->lambda.zhi = 0x1000;
    config->lambda.m2lo = 1200000;
    config->lambda.m2hi = 1290000;
    config->xi.dca2 = 0x0400;
    config->xi.zlo = 0x0008;
    config->xi.zhi = 0x1000;
    config->xi.m2lo = 1700000;
    config->xi.m2hi = 1795000;
}

/* Counters, ID and unknown addresses change nothing that reaches a record. */
static void write_register(struct config *shadow, int *pending, unsigned address, uint32_t data)
{
    switch (address & 0xFCu) {
    case ADDR_CTRL:
        if (data & 1u)
            *pending = 1;
        break;
    case ADDR_SECTOR:
        shadow->sector = data & 0xFu;
        break;
    case ADDR_LAM_DCA2:
        shadow->lambda.dca2 = data & 0xFFFFu;
        break;
    case ADDR_LAM_ZLO:
        shadow->lambda.zlo = data & 0xFFFFu;
        break;
    case ADDR_LAM_ZHI:
        shadow->lambda.zhi = data & 0xFFFFu;
        break;
    case ADDR_LAM_M2LO:
        shadow->lambda.m2lo = data;
        break;
    case ADDR_LAM_M2HI:
        shadow->lambda.m2hi = data;
        break;
    case ADDR_XI_DCA2:
        shadow->xi.dca2 = data & 0xFFFFu;
        break;
    case ADDR_XI_ZLO:
        shadow->xi.zlo = data & 0xFFFFu;
        break;
    case ADDR_XI_ZHI:
        shadow->xi.zhi = data & 0xFFFFu;
        break;
    case ADDR_XI_M2LO:
        shadow->xi.m2lo = data;
        break;
    case ADDR_XI_M2HI:
        shadow->xi.m2hi = data;
        break;
    default:
        break;
    }
}

/* Event */

struct event_counts {
    int protons, pions, other, overflow;
    int lambdas, dropped, xis;
};

static void run_event(const struct input_record *input, size_t length, unsigned event_number,
                      const struct config *config, int lanes, struct record_list *output,
                      struct event_counts *counts)
{
    static struct line protons[TRACK_PLACES];
    static struct line pions[TRACK_PLACES];
    static struct lambda lambdas[MAX_LAMBDAS];
    struct record_list xis = { NULL, 0, 0 };
    memset(counts, 0, sizeof *counts);

    /* load the bank */
    for (size_t index = 0; index < length; index++) {
        const struct input_record *record = &input[index];
        if (record->kind == KIND_OTHER) {
            counts->other++;
        } else if (record->kind == KIND_PROTON || record->kind == KIND_PION) {
            if (counts->protons + counts->pions >= TRACK_PLACES)
                counts->overflow++;
            else if (record->kind == KIND_PROTON)
                protons[counts->protons++] = record->track;
            else
                pions[counts->pions++] = record->track;
        }
    }

    /* Lambda pass in (group, pion, lane) order */
    int groups = (counts->protons + lanes - 1) / lanes;
    for (int group = 0; group < groups; group++) {
        for (int pion = 0; pion < counts->pions; pion++) {
            for (int lane = 0; lane < lanes; lane++) {
                int proton = group * lanes + lane;
                if (proton >= counts->protons)
                    continue;
                if (!pair_passes(&protons[proton], &pions[pion], &config->lambda, config->lambda.zhi))
                    continue;
                int64_t m2 = mass_squared(&protons[proton], 1, &pions[pion]);
                if (m2 < config->lambda.m2lo || m2 > config->lambda.m2hi)
                    continue;
                if (counts->lambdas == MAX_LAMBDAS) {
                    counts->dropped++;
                    continue;
                }
                struct lambda *lambda = &lambdas[counts->lambdas++];
                lambda->proton = proton;
                lambda->pion = pion;
                lambda->mass_code = mass_code(m2);
            }
        }
    }

    /* build the Lambda lines */
    for (int index = 0; index < counts->lambdas; index++) {
        struct lambda *lambda = &lambdas[index];
        build_lambda(&protons[lambda->proton], &pions[lambda->pion], lambda);
    }

    /* Xi pass in (group, pion, lane) order */
    groups = (counts->lambdas + lanes - 1) / lanes;
    for (int group = 0; group < groups; group++) {
        for (int pion = 0; pion < counts->pions; pion++) {
            for (int lane = 0; lane < lanes; lane++) {
                int index = group * lanes + lane;
                if (index >= counts->lambdas)
                    continue;
                const struct lambda *lambda = &lambdas[index];
                if (pion == lambda->pion)
                    continue;
                int64_t zhi = lambda->vz < config->xi.zhi ? lambda->vz : config->xi.zhi;
                if (!pair_passes(&lambda->line, &pions[pion], &config->xi, zhi))
                    continue;
                int64_t m2 = mass_squared(&lambda->line, 2, &pions[pion]);
                if (m2 < config->xi.m2lo || m2 > config->xi.m2hi)
                    continue;
                struct record record = record_header(RECORD_XI, config->sector, event_number);
                put_field(&record, 84, 6, index);
                put_field(&record, 68, 8, pion);
                put_field(&record, 0, 20, mass_code(m2));
                append(&xis, record);
                counts->xis++;
            }
        }
    }

    /* Lambda records, then Xi records */
    for (int index = 0; index < counts->lambdas; index++) {
        const struct lambda *lambda = &lambdas[index];
        struct record record = record_header(RECORD_LAMBDA, config->sector, event_number);
        put_field(&record, 84, 6, index);
        put_field(&record, 76, 8, lambda->proton);
        put_field(&record, 68, 8, lambda->pion);
        put_field(&record, 52, 16, lambda->vz);
        put_field(&record, 36, 16, lambda->vx);
        put_field(&record, 20, 16, lambda->vy);
        put_field(&record, 0, 20, lambda->mass_code);
        append(output, record);
    }
    for (size_t index = 0; index < xis.count; index++)
        append(output, xis.items[index]);
    free(xis.items);

    /* end of event */
    struct record record = record_header(RECORD_END, config->sector, event_number);
    put_field(&record, 81, 9, saturate(counts->protons, 9));
    put_field(&record, 72, 9, saturate(counts->pions, 9));
    put_field(&record, 65, 7, saturate(counts->lambdas, 7));
    put_field(&record, 50, 15, saturate(counts->xis, 15));
    put_field(&record, 41, 9, saturate(counts->other, 9));
    put_field(&record, 32, 9, saturate(counts->overflow, 9));
    put_field(&record, 17, 15, saturate(counts->dropped, 15));
    append(output, record);
}

/* Files */

struct wide_value {
    uint64_t word[3];
};

static int hex_digit(int character)
{
    if (character >= '0' && character <= '9')
        return character - '0';
    if (character >= 'a' && character <= 'f')
        return character - 'a' + 10;
    if (character >= 'A' && character <= 'F')
        return character - 'A' + 10;
    return -1;
}

static int fits(const struct wide_value *value, int bits)
{
    for (int word = 0; word < 3; word++) {
        int width = bits - 64 * word;
        if (width <= 0 && value->word[word] != 0)
            return 0;
        if (width > 0 && width < 64 && value->word[word] >> width != 0)
            return 0;
    }
    return 1;
}

/* Read whitespace-separated hex values as $readmemh does, skipping // comments. */
static size_t read_hex_file(const char *path, struct wide_value *values, size_t capacity, int max_bits)
{
    FILE *file = fopen(path, "r");
    if (!file)
        fail("cannot open", path);
    char text[1024];
    size_t count = 0;
    while (fgets(text, sizeof text, file)) {
        char *comment = strstr(text, "//");
        if (comment)
            *comment = '\0';
        for (char *token = strtok(text, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
            struct wide_value value = { { 0, 0, 0 } };
            for (char *digit = token; *digit; digit++) {
                if (*digit == '_')
                    continue;
                int nibble = hex_digit(*digit);
                if (nibble < 0)
                    fail("bad hex value in", path);
                if (value.word[2] >> 60)
                    fail("value too wide in", path);
                value.word[2] = (value.word[2] << 4) | (value.word[1] >> 60);
                value.word[1] = (value.word[1] << 4) | (value.word[0] >> 60);
                value.word[0] = (value.word[0] << 4) | (uint64_t)nibble;
            }
            if (!fits(&value, max_bits))
                fail("value too wide in", path);
            if (count == capacity)
                fail("too many values in", path);
            values[count++] = value;
        }
    }
    fclose(file);
    if (count == 0)
        fail("no count line in", path);
    if (values[0].word[2] || values[0].word[1] || values[0].word[0] != count - 1)
        fail("count line does not match the values in", path);
    return count - 1;
}

static int64_t field(const struct wide_value *value, int index, int is_signed)
{
    uint64_t bits = (value->word[index / 4] >> (16 * (index % 4))) & 0xFFFFu;
    if (is_signed && bits >= 0x8000u)
        return (int64_t)bits - 0x10000;
    return (int64_t)bits;
}

static const char *base_name(const char *path)
{
    const char *slash = strrchr(path, '/');
    return slash ? slash + 1 : path;
}

static void usage(void)
{
    fprintf(stderr, "usage: bonito_model --lanes N --trk FILE.trk --cfg FILE.cfg --exp FILE.exp\n");
    exit(2);
}

int main(int argc, char **argv)
{
    int lanes = 0;
    const char *trk_path = NULL;
    const char *cfg_path = NULL;
    const char *exp_path = NULL;

    /* parse the command line */
    for (int index = 1; index < argc; index++) {
        if (index + 1 >= argc)
            usage();
        if (strcmp(argv[index], "--lanes") == 0)
            lanes = atoi(argv[++index]);
        else if (strcmp(argv[index], "--trk") == 0)
            trk_path = argv[++index];
        else if (strcmp(argv[index], "--cfg") == 0)
            cfg_path = argv[++index];
        else if (strcmp(argv[index], "--exp") == 0)
            exp_path = argv[++index];
        else
            usage();
    }
    if (lanes < 1 || lanes > 8 || !trk_path || !cfg_path || !exp_path)
        usage();

    /* read the track records */
    struct wide_value *values = calloc(MAX_FILE_VALUES + 1, sizeof *values);
    struct input_record *input = calloc(MAX_FILE_VALUES, sizeof *input);
    if (!values || !input)
        fail("out of memory", NULL);
    size_t record_count = read_hex_file(trk_path, values, MAX_FILE_VALUES + 1, 131);
    for (size_t index = 0; index < record_count; index++) {
        const struct wide_value *value = &values[index + 1];
        struct input_record *record = &input[index];
        record->kind = (int)(value->word[2] & 3u);
        record->last = (int)((value->word[2] >> 2) & 1u);
        record->track.x = field(value, 0, 1);
        record->track.y = field(value, 1, 1);
        record->track.tx = field(value, 2, 1);
        record->track.ty = field(value, 3, 1);
        record->track.px = field(value, 4, 1);
        record->track.py = field(value, 5, 1);
        record->track.pz = field(value, 6, 0);
        record->track.e = field(value, 7, 0);
    }
    if (record_count > 0 && !input[record_count - 1].last)
        fail("last event has no record with last set in", trk_path);

    /* read the configuration writes */
    size_t write_count = read_hex_file(cfg_path, values, MAX_FILE_VALUES + 1, 48);
    struct config_write *writes = calloc(write_count + 1, sizeof *writes);
    if (!writes)
        fail("out of memory", NULL);
    for (size_t index = 0; index < write_count; index++) {
        uint64_t word = values[index + 1].word[0];
        writes[index].event = (unsigned)(word >> 40) & 0xFFu;
        writes[index].address = (unsigned)(word >> 32) & 0xFFu;
        writes[index].data = (uint32_t)word;
    }

    /* run the events */
    struct config shadow;
    struct config active;
    int pending = 0;
    default_config(&shadow);
    default_config(&active);
    struct record_list output = { NULL, 0, 0 };
    unsigned event_number = 0;
    size_t start = 0;
    int64_t total_lambdas = 0;
    int64_t total_xis = 0;
    for (size_t index = 0; index < record_count; index++) {
        if (!input[index].last)
            continue;

        /* apply this event's writes, then take the committed set */
        for (size_t write = 0; write < write_count; write++) {
            if (writes[write].event == event_number)
                write_register(&shadow, &pending, writes[write].address, writes[write].data);
        }
        if (pending) {
            active = shadow;
            pending = 0;
        }

        struct event_counts counts;
        run_event(&input[start], index + 1 - start, event_number & 0xFFFFu, &active, lanes, &output, &counts);
        printf("event %u: protons %d pions %d other %d overflow %d lambdas %d dropped %d xi %d\n",
               event_number, counts.protons, counts.pions, counts.other, counts.overflow, counts.lambdas,
               counts.dropped, counts.xis);
        total_lambdas += counts.lambdas;
        total_xis += counts.xis;
        event_number++;
        start = index + 1;
    }

    /* write the expected records */
    FILE *file = fopen(exp_path, "w");
    if (!file)
        fail("cannot write", exp_path);
    fprintf(file, "// generated by model/bonito_model.c from %s and %s with %d lanes; do not edit\n",
            base_name(trk_path), base_name(cfg_path), lanes);
    fprintf(file, "%028zx\n", output.count);
    for (size_t index = 0; index < output.count; index++)
        fprintf(file, "%012" PRIx64 "%016" PRIx64 "\n", output.items[index].high, output.items[index].low);
    if (fclose(file) != 0)
        fail("cannot write", exp_path);
    printf("%u events, %" PRId64 " Lambdas, %" PRId64 " Xi-minus, %zu records to %s\n", event_number,
           total_lambdas, total_xis, output.count, exp_path);

    free(output.items);
    free(writes);
    free(input);
    free(values);
    return 0;
}
