// chance that the gearbox hunt locks at a wrong alignment on a camera that
// repeats a few blanking words, with revision 3.0's count rule and 4.0's;
// make hunt-odds builds and runs it, outside CI

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <thread>
#include <vector>

typedef unsigned __int128 uint128;

const int frame_bits = 35;
const uint64_t frame_mask = (1ull << frame_bits) - 1;
const int frames_to_lock = 16;
const int longest_sequence = 5;

// code word

uint32_t hamming_encode(uint32_t data)
{
    uint32_t code = 0;
    int next = 0;
    for (int position = 1; position < 32; position++) {
        if (position & (position - 1)) {
            code |= ((data >> next) & 1u) << position;
            next++;
        }
    }

    for (int j = 0; j < 5; j++) {
        uint32_t check = 0;
        for (int position = 1; position < 32; position++) {
            if (((position >> j) & 1) && position != (1 << j))
                check ^= (code >> position) & 1u;
        }
        code |= check << (1 << j);
    }

    code |= (uint32_t)(__builtin_popcount(code) & 1);
    return code;
}

uint32_t data_of(uint32_t code)
{
    return ((code >> 3) & 1u) | ((code >> 5) & 0x7u) << 1 | ((code >> 9) & 0x7fu) << 4 | ((code >> 17) & 0x7fffu) << 11;
}

// frame bit 0 is the first on the wire
uint64_t frame_with_flag(uint32_t data, int flag)
{
    uint32_t code = hamming_encode(data);
    if (flag)
        code ^= 0xfffffffcu;
    return 1ull | (uint64_t)flag << 1 | (uint64_t)code << 2;
}

// dc balance

int frame_disparity(uint64_t frame)
{
    return 2 * __builtin_popcountll((frame >> 1) & 0x1ffffffffull) - 33;
}

int balance_flag(int word_disparity, int disparity)
{
    return word_disparity != 0 && disparity != 0 && (word_disparity > 0) == (disparity > 0);
}

struct EncodedWord {
    uint64_t frames[2];
    int frame_disparities[2];
    int disparity;
};

EncodedWord encode_word(uint32_t data)
{
    EncodedWord word;
    word.frames[0] = frame_with_flag(data, 0);
    word.frames[1] = frame_with_flag(data, 1);
    word.frame_disparities[0] = frame_disparity(word.frames[0]);
    word.frame_disparities[1] = frame_disparity(word.frames[1]);

    // c[2] to c[31] sit at frame bits 4 to 33
    word.disparity = 2 * __builtin_popcountll((word.frames[0] >> 4) & 0x3fffffffull) - 30;
    return word;
}

uint64_t send_frame(const EncodedWord &word, int &disparity)
{
    int flag = balance_flag(word.disparity, disparity);
    disparity += word.frame_disparities[flag];
    return word.frames[flag];
}

int parity(uint32_t value)
{
    value ^= value >> 16;
    value ^= value >> 8;
    value ^= value >> 4;
    return (0x6996 >> (value & 0xf)) & 1;
}

// window checks
// bit 0 clock bit 0, bit 1 clock bit 34, bits 2 to 6 syndrome, bit 7 parity;
// zero when the window passes, and affine in the window's bits

const uint32_t syndrome_masks[5] = {0xaaaaaaaau, 0xccccccccu, 0xf0f0f0f0u, 0xff00ff00u, 0xffff0000u};

unsigned check_vector(uint64_t window)
{
    uint32_t code = (uint32_t)(window >> 2);
    unsigned flag = (window >> 1) & 1u;
    unsigned vector = (unsigned)(~window & 1u) | (unsigned)((window >> 34) & 1u) << 1;
    for (int j = 0; j < 5; j++) {
        unsigned bit = (unsigned)parity(code & syndrome_masks[j]);
        if (j == 0)
            bit ^= flag;
        vector |= bit << (2 + j);
    }
    vector |= (unsigned)parity(code) << 7;
    return vector;
}

bool passes(uint64_t window)
{
    return check_vector(window) == 0;
}

// every data bit sits at c[3] or above, so the flag inverts all of them
uint32_t window_data(uint64_t window)
{
    uint32_t data = data_of((uint32_t)(window >> 2));
    return (window & 2) ? data ^ 0x3ffffffu : data;
}

// offset counts the bits of the earlier frame left out of the window
uint64_t window_at(uint64_t earlier, uint64_t later, int offset)
{
    return ((earlier >> offset) | (later << (frame_bits - offset))) & frame_mask;
}

// camera

struct Camera {
    uint32_t words[longest_sequence];
    int length;
    int start_disparity;
};

// frames as the camera sends them, made on demand
class Transmitter {
public:
    explicit Transmitter(const Camera &camera) : length(camera.length), disparity(camera.start_disparity)
    {
        for (int slot = 0; slot < length; slot++)
            words[slot] = encode_word(camera.words[slot]);
        frames.reserve(256);
    }

    uint64_t frame(uint64_t n)
    {
        while (frames.size() <= n)
            frames.push_back(send_frame(words[frames.size() % length], disparity));
        return frames[n];
    }

    int flag(uint64_t n)
    {
        return (int)((frame(n) >> 1) & 1);
    }

private:
    EncodedWord words[longest_sequence];
    int length;
    int disparity;
    std::vector<uint64_t> frames;
};

// hunt counter
// depth 1 is revision 3.0's rule and depth 3 revision 4.0's; the first frame to
// pass since hunt began or since a failing frame loads every entry

struct Counter {
    int depth;
    int counted;
    uint32_t history[3];
    bool locked;
    uint64_t lock_position;
    uint64_t lock_frame;

    explicit Counter(int rule_depth) : depth(rule_depth), counted(0), history(), locked(false), lock_position(0), lock_frame(0) {}

    void fail()
    {
        counted = 0;
    }

    // true when this frame completes the count for lock
    bool pass(uint32_t data)
    {
        bool first = counted == 0;
        bool fresh = true;
        for (int i = 0; i < depth; i++)
            fresh = fresh && data != history[i];
        if (first) {
            for (int i = 0; i < depth; i++)
                history[i] = data;
        } else {
            for (int i = depth - 1; i > 0; i--)
                history[i] = history[i - 1];
            history[0] = data;
        }
        if (first || fresh)
            counted++;
        return counted == frames_to_lock;
    }
};

// windows that a passing stretch needs for lock when the window data repeat
// with the word sequence and differ between its slots, or 0 if it never locks
int windows_to_lock(int length, int depth)
{
    Counter counter(depth);
    for (int n = 0; n < frames_to_lock * 8; n++) {
        if (counter.pass((uint32_t)(n % length)))
            return n + 1;
    }
    return 0;
}

// chance that every window of a repeated sequence passes at one offset
// for fixed flags the window checks are affine in the words' 24 pixel bits, so
// over independent words the chance is 2^-rank of the windows' equations, or 0
// when they contradict; it is taken given each word's c[1] and the parity of its
// c[2] to c[31], the affine part of what sets the flags, because a flag pattern
// that needs a balanced word (odd parity) is otherwise scored over every word

// a constant is a sum of terms: term 0 is 1, then two features a word
const int features = 2;

unsigned word_features(uint32_t data)
{
    uint32_t code = hamming_encode(data);
    return ((code >> 1) & 1u) | (unsigned)(__builtin_popcount(code >> 2) & 1) << 1;
}

struct Equations {
    uint128 mask[64];
    uint32_t constant[64];
    int rank;
    std::vector<uint32_t> conditions;

    Equations() : rank(0) {}

    void add(uint128 row, uint32_t constant_terms)
    {
        for (int i = 0; i < rank; i++) {
            uint128 pivot = mask[i] & (~mask[i] + 1);
            if (row & pivot) {
                row ^= mask[i];
                constant_terms ^= constant[i];
            }
        }
        if (row == 0) {
            if (constant_terms)
                conditions.push_back(constant_terms);
            return;
        }
        mask[rank] = row;
        constant[rank] = constant_terms;
        rank++;
    }
};

struct RepeatChance {
    int rank;
    std::vector<uint32_t> conditions;
};

RepeatChance repeat_chance(int length, int offset, unsigned flag_pattern)
{
    Equations equations;
    for (int slot = 0; slot < length; slot++) {
        uint128 rows[features] = {};
        for (int bit = 0; bit < 24; bit++) {
            unsigned column = word_features(1u << bit);
            for (int feature = 0; feature < features; feature++) {
                if ((column >> feature) & 1)
                    rows[feature] |= ((uint128)1) << (24 * slot + bit);
            }
        }
        for (int feature = 0; feature < features; feature++)
            equations.add(rows[feature], 1u << (1 + features * slot + feature));
    }
    int known = equations.rank;

    for (int slot = 0; slot < length; slot++) {
        int next = (slot + 1) % length;
        int earlier_flag = (flag_pattern >> slot) & 1;
        int later_flag = (flag_pattern >> next) & 1;
        uint64_t earlier_base = frame_with_flag(0, earlier_flag);
        uint64_t later_base = frame_with_flag(0, later_flag);
        unsigned base = check_vector(window_at(earlier_base, later_base, offset));
        unsigned zero = check_vector(0);

        uint128 rows[8] = {};
        for (int bit = 0; bit < 24; bit++) {
            uint64_t earlier_column = frame_with_flag(1u << bit, earlier_flag) ^ earlier_base;
            uint64_t later_column = frame_with_flag(1u << bit, later_flag) ^ later_base;
            unsigned earlier_effect = check_vector(window_at(earlier_column, 0, offset)) ^ zero;
            unsigned later_effect = check_vector(window_at(0, later_column, offset)) ^ zero;
            for (int check = 0; check < 8; check++) {
                if ((earlier_effect >> check) & 1)
                    rows[check] ^= ((uint128)1) << (24 * slot + bit);
                if ((later_effect >> check) & 1)
                    rows[check] ^= ((uint128)1) << (24 * next + bit);
            }
        }
        for (int check = 0; check < 8; check++)
            equations.add(rows[check], (base >> check) & 1);
    }
    return {equations.rank - known, equations.conditions};
}

// terms holds 1 and the features of the words in slot order
double chance_given(const RepeatChance &chance, uint32_t terms)
{
    for (uint32_t condition : chance.conditions) {
        if (__builtin_popcount(condition & terms) & 1)
            return 0.0;
    }
    return std::ldexp(1.0, -chance.rank);
}

// tables by sequence length, offset and flag pattern
std::vector<RepeatChance> repeat_chances[longest_sequence + 1];

void fill_repeat_chances(int length)
{
    repeat_chances[length].assign(frame_bits << length, RepeatChance{0, {1u}});
    for (int offset = 1; offset < frame_bits; offset++) {
        for (unsigned pattern = 0; pattern < (1u << length); pattern++)
            repeat_chances[length][(offset << length) | pattern] = repeat_chance(length, offset, pattern);
    }
}

// random numbers

uint64_t splitmix(uint64_t &state)
{
    uint64_t z = (state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

// hunt

const int depths[2] = {1, 3};
const char *rule_names[2] = {"3.0", "4.0"};

struct Example {
    uint64_t trial;
    int rule;
    Camera camera;
    int phase;
    uint64_t lock_position;
};

struct Tally {
    uint64_t trials = 0;
    uint64_t wrong_locks[2] = {};
    uint64_t true_locks[2] = {};
    uint64_t hunting_true[2] = {};
    uint64_t hunting_wrong[2] = {};
    uint64_t windows[frame_bits] = {};
    uint64_t passed[frame_bits] = {};
    double estimate[2] = {};
    double estimate_square[2] = {};
    double offset_estimate[2][frame_bits] = {};
    std::vector<Example> examples;

    void merge(const Tally &other)
    {
        trials += other.trials;
        for (int rule = 0; rule < 2; rule++) {
            wrong_locks[rule] += other.wrong_locks[rule];
            true_locks[rule] += other.true_locks[rule];
            hunting_true[rule] += other.hunting_true[rule];
            hunting_wrong[rule] += other.hunting_wrong[rule];
            estimate[rule] += other.estimate[rule];
            estimate_square[rule] += other.estimate_square[rule];
        }
        for (int offset = 0; offset < frame_bits; offset++) {
            windows[offset] += other.windows[offset];
            passed[offset] += other.passed[offset];
            offset_estimate[0][offset] += other.offset_estimate[0][offset];
            offset_estimate[1][offset] += other.offset_estimate[1][offset];
        }
        examples.insert(examples.end(), other.examples.begin(), other.examples.end());
    }
};

struct Hunt {
    Counter rules[2] = {Counter(depths[0]), Counter(depths[1])};
    bool settled[2] = {};
    uint64_t position = 0;
    double estimate[2] = {};

    bool finished() const
    {
        return (rules[0].locked || settled[0]) && (rules[1].locked || settled[1]);
    }
};

// the picker hands over 18 and 17 bits in turn, and a frame is checked once 36
// bits are held, so the frames checked are those of a bit-by-bit feed; both
// rules see the same frames until one locks, because counting never slips
Hunt run_hunt(const Camera &camera, int phase, int cycles, Tally *tally)
{
    Transmitter transmitter(camera);
    int length = camera.length;
    int lock_windows[2];
    for (int rule = 0; rule < 2; rule++)
        lock_windows[rule] = windows_to_lock(length, depths[rule]);
    uint32_t word_terms[longest_sequence];
    for (int slot = 0; slot < length; slot++)
        word_terms[slot] = word_features(camera.words[slot]);

    // wire
    uint64_t wire = 0;
    int wire_fill = 0;
    uint64_t next_frame = 0;
    auto take = [&](int count) {
        while (wire_fill < count) {
            wire |= transmitter.frame(next_frame++) << wire_fill;
            wire_fill += frame_bits;
        }
        uint64_t bits = wire & ((1ull << count) - 1);
        wire >>= count;
        wire_fill -= count;
        return bits;
    };

    Hunt hunt;
    take(phase / 2);
    take(phase - phase / 2);
    hunt.position = (uint64_t)phase;

    uint64_t held = 0;
    int fill = 0;
    bool arrived = true;
    int aligned = 0;
    int quiet[2] = {};
    for (int cycle = 0; cycle < cycles && !hunt.finished(); cycle++) {
        int count = (cycle % 2) ? 17 : 18;
        held |= take(count) << fill;
        fill += count;

        while (fill >= 36 && !hunt.finished()) {
            uint64_t window = held & frame_mask;
            int offset = (int)(hunt.position % frame_bits);
            uint64_t first_frame = hunt.position / frame_bits;
            bool good = passes(window);

            // arrival statistics, and the estimate from the flags ahead
            if (arrived && offset != 0) {
                if (tally) {
                    tally->windows[offset]++;
                    tally->passed[offset] += good;
                }
                for (int rule = 0; rule < 2; rule++) {
                    if (hunt.rules[rule].locked || lock_windows[rule] == 0)
                        continue;
                    bool periodic = true;
                    for (uint64_t n = first_frame + length; periodic && n <= first_frame + lock_windows[rule]; n++)
                        periodic = transmitter.flag(n) == transmitter.flag(n - length);
                    if (!periodic)
                        continue;
                    unsigned pattern = 0;
                    uint32_t terms = 1;
                    for (int slot = 0; slot < length; slot++) {
                        pattern |= (unsigned)transmitter.flag(first_frame + slot) << slot;
                        terms |= word_terms[(first_frame + slot) % length] << (1 + features * slot);
                    }
                    double chance = chance_given(repeat_chances[length][(offset << length) | pattern], terms);
                    hunt.estimate[rule] += chance;
                    if (tally)
                        tally->offset_estimate[rule][offset] += chance;
                }
            }

            // count
            // at the true alignment every frame passes and its data repeat with
            // the words, so a rule that has counted none of the last k frames,
            // each with a history from this alignment alone, never counts again
            aligned = offset == 0 ? aligned + 1 : 0;
            for (int rule = 0; rule < 2; rule++) {
                Counter &counter = hunt.rules[rule];
                if (counter.locked || hunt.settled[rule])
                    continue;
                if (!good) {
                    counter.fail();
                    continue;
                }
                int before = counter.counted;
                if (counter.pass(window_data(window))) {
                    counter.locked = true;
                    counter.lock_position = hunt.position;
                    counter.lock_frame = first_frame;
                }
                quiet[rule] = (aligned > depths[rule] && counter.counted == before) ? quiet[rule] + 1 : 0;
                hunt.settled[rule] = quiet[rule] >= length;
            }

            int drop = good ? frame_bits : frame_bits + 1;
            held >>= drop;
            fill -= drop;
            hunt.position += drop;
            arrived = !good;
        }
    }
    return hunt;
}

struct Settings {
    uint64_t seed = 1;
    int cycles = 3000;
    int disparity_range = 8;
    int counter_bit = -1;
};

// independent random words, or with counter_bit copies of one random word,
// each with its slot number exclusive-ORed in from that pixel bit up
void run_trial(const Settings &settings, int length, uint64_t trial, Tally &tally)
{
    uint64_t state = settings.seed ^ ((uint64_t)length << 56) ^ (trial * 0xd1b54a32d192ed03ull);
    splitmix(state);
    Camera camera;
    camera.length = length;
    if (settings.counter_bit < 0) {
        for (int slot = 0; slot < length; slot++)
            camera.words[slot] = (uint32_t)(splitmix(state) & 0xffffffu);
    } else {
        uint32_t base = (uint32_t)(splitmix(state) & 0xffffffu);
        for (int slot = 0; slot < length; slot++)
            camera.words[slot] = (base ^ ((uint32_t)slot << settings.counter_bit)) & 0xffffffu;
    }
    int range = settings.disparity_range;
    camera.start_disparity = (int)(splitmix(state) % (uint64_t)(2 * range + 1)) - range;
    int phase = (int)(splitmix(state) % frame_bits);

    Hunt hunt = run_hunt(camera, phase, settings.cycles, &tally);

    tally.trials++;
    for (int rule = 0; rule < 2; rule++) {
        const Counter &counter = hunt.rules[rule];
        tally.estimate[rule] += hunt.estimate[rule];
        tally.estimate_square[rule] += hunt.estimate[rule] * hunt.estimate[rule];
        if (!counter.locked) {
            if (hunt.settled[rule] || hunt.position % frame_bits == 0)
                tally.hunting_true[rule]++;
            else
                tally.hunting_wrong[rule]++;
        } else if (counter.lock_position % frame_bits == 0) {
            tally.true_locks[rule]++;
        } else {
            tally.wrong_locks[rule]++;
            if (rule == 1 || tally.wrong_locks[rule] <= 2)
                tally.examples.push_back({trial, rule, camera, phase, counter.lock_position});
        }
    }
}

// checks against the reference model's encode_frame and the reported pairs

struct ReferenceFrame {
    uint32_t word;
    int start_disparity;
    uint64_t frame;
    int end_disparity;
};

const ReferenceFrame reference_frames[] = {
    {0x0135570, 0, 0x01356b859ull, -5}, {0x0135570, -3, 0x3eca947abull, 2}, {0x0732721, -3, 0x38cdc6bc7ull, 2},
    {0x095750a, -3, 0x36a897933ull, -2}, {0x0e2beb3, 8, 0x0e2bb58a5ull, 7}, {0x0000000, -3, 0x3fffffff3ull, 26},
    {0x0ffffff, 5, 0x300000003ull, -22}, {0x0ffffff, 0, 0x0fffffff1ull, 23},
};

struct ReportedPair {
    uint32_t first;
    uint32_t second;
    int offset;
};

const ReportedPair reported_pairs[] = {{0x0135570, 0x0732721, 22}, {0x095750a, 0x0e2beb3, 19}};

bool run_checks(int cycles)
{
    bool good = true;

    for (const ReferenceFrame &reference : reference_frames) {
        int disparity = reference.start_disparity;
        uint64_t frame = send_frame(encode_word(reference.word), disparity);
        bool match = frame == reference.frame && disparity == reference.end_disparity;
        std::printf("check encode 0x%07x from %d: 0x%09llx, disparity %d: %s\n", reference.word, reference.start_disparity,
                    (unsigned long long)frame, disparity, match ? "PASS" : "FAIL");
        good = good && match;
    }

    // both windows of each pair pass once the flags have settled, and revision
    // 3.0's rule locks there while 4.0's does not
    for (const ReportedPair &pair : reported_pairs) {
        Camera camera;
        camera.length = 2;
        camera.words[0] = pair.first;
        camera.words[1] = pair.second;
        camera.start_disparity = 0;
        Transmitter transmitter(camera);
        bool windows_pass = true;
        for (int n = 2; n < 15; n++)
            windows_pass = windows_pass && passes(window_at(transmitter.frame(n), transmitter.frame(n + 1), pair.offset));

        Hunt hunt = run_hunt(camera, pair.offset + 2 * frame_bits, cycles, nullptr);
        bool old_locks = hunt.rules[0].locked && hunt.rules[0].lock_position % frame_bits == (uint64_t)pair.offset;
        bool new_holds = !hunt.rules[1].locked;
        bool match = windows_pass && old_locks && new_holds;
        std::printf("check pair 0x%07x 0x%07x at frame bit %d: windows %s, rule 3.0 %s, rule 4.0 %s: %s\n", pair.first,
                    pair.second, pair.offset, windows_pass ? "pass" : "fail", old_locks ? "locks there" : "does not lock there",
                    new_holds ? "does not lock" : "locks", match ? "PASS" : "FAIL");
        good = good && match;
    }

    // so a passing stretch at a wrong offset holds each frame's flag at one value,
    // and its frames repeat with the words
    uint64_t flag_mask = frame_with_flag(0, 1) ^ frame_with_flag(0, 0);
    unsigned zero = check_vector(0);
    bool flags_decide = true;
    for (int offset = 2; offset < frame_bits - 1; offset++) {
        unsigned earlier = check_vector(window_at(flag_mask, 0, offset)) ^ zero;
        unsigned later = check_vector(window_at(0, flag_mask, offset)) ^ zero;
        flags_decide = flags_decide && earlier != 0 && later != 0 && earlier != later;
    }
    std::printf("check a flag of either frame, or of both, changes the window check at offsets 2 to 33: %s\n",
                flags_decide ? "PASS" : "FAIL");
    good = good && flags_decide;

    return good;
}

// report

void print_example(const Example &example)
{
    const Camera &camera = example.camera;
    std::printf("  k %d, rule %s, trial %llu: words", camera.length, rule_names[example.rule], (unsigned long long)example.trial);
    for (int slot = 0; slot < camera.length; slot++)
        std::printf(" 0x%06x", camera.words[slot]);
    int offset = (int)(example.lock_position % frame_bits);
    uint64_t lock_frame = example.lock_position / frame_bits;
    std::printf(", start disparity %d, bit phase %d, locks at frame bit %d in frame %llu\n", camera.start_disparity,
                example.phase, offset, (unsigned long long)lock_frame);

    Transmitter transmitter(camera);
    uint64_t first = lock_frame >= 19 ? lock_frame - 19 : 0;
    std::printf("    flags of frames %llu to %llu:", (unsigned long long)first, (unsigned long long)lock_frame + 1);
    for (uint64_t n = first; n <= lock_frame + 1; n++)
        std::printf(" %d", transmitter.flag(n));
    std::printf("\n    windows at that offset (pass, data):");
    for (uint64_t n = first; n <= lock_frame; n++) {
        uint64_t window = window_at(transmitter.frame(n), transmitter.frame(n + 1), offset);
        std::printf(" %c%07x", passes(window) ? '+' : '-', window_data(window));
    }
    std::printf("\n");
}

// comma-separated, and empty on a malformed list
std::vector<long long> number_list(const char *text)
{
    std::vector<long long> numbers;
    const char *cursor = text;
    while (true) {
        char *end;
        long long number = std::strtoll(cursor, &end, 10);
        if (end == cursor)
            return {};
        numbers.push_back(number);
        if (*end == '\0')
            return numbers;
        if (*end != ',')
            return {};
        cursor = end + 1;
    }
}

double rate(double count, double trials)
{
    return trials > 0 ? count / trials : 0.0;
}

int main(int argc, char **argv)
{
    Settings settings;
    int threads = 4;
    std::vector<long long> lengths = {1, 2, 3, 4};
    std::vector<long long> trial_counts = {10000000, 100000000, 1000000000, 1000000000};

    for (int i = 1; i + 1 < argc; i += 2) {
        std::string option = argv[i];
        if (option == "--seed")
            settings.seed = std::strtoull(argv[i + 1], nullptr, 10);
        else if (option == "--threads")
            threads = std::atoi(argv[i + 1]);
        else if (option == "--cycles")
            settings.cycles = std::atoi(argv[i + 1]);
        else if (option == "--disparity")
            settings.disparity_range = std::atoi(argv[i + 1]);
        else if (option == "--counter")
            settings.counter_bit = std::atoi(argv[i + 1]);
        else if (option == "--lengths")
            lengths = number_list(argv[i + 1]);
        else if (option == "--trials")
            trial_counts = number_list(argv[i + 1]);
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[i]);
            return 2;
        }
    }
    if (argc % 2 == 0 || lengths.empty() || lengths.size() != trial_counts.size() || threads < 1) {
        std::fprintf(stderr, "usage: hunt_odds [--seed N] [--threads N] [--cycles N] [--disparity N] [--counter BIT] [--lengths 1,2,3,4] "
                             "[--trials N,N,N,N]\n");
        return 2;
    }
    for (long long length : lengths) {
        if (length < 1 || length > longest_sequence) {
            std::fprintf(stderr, "lengths run from 1 to %d\n", longest_sequence);
            return 2;
        }
    }
    if (settings.counter_bit > 21 || settings.disparity_range < 0 || settings.cycles < 1) {
        std::fprintf(stderr, "the counter starts at pixel bit 21 or below, and range and cycles are positive\n");
        return 2;
    }

    for (int length = 1; length <= longest_sequence; length++)
        fill_repeat_chances(length);

    if (!run_checks(settings.cycles)) {
        std::printf("checks FAIL\n");
        return 1;
    }

    std::printf("\nseed %llu, %d word_clk cycles a run, start disparity %d to %d, bit phase 0 to 34, %d threads\n",
                (unsigned long long)settings.seed, settings.cycles, -settings.disparity_range, settings.disparity_range, threads);
    if (settings.counter_bit >= 0)
        std::printf("words: one random word with the slot number exclusive-ORed in from pixel bit %d up; estimates need independent words\n",
                    settings.counter_bit);
    std::printf("estimate: sum over each arrival at a wrong offset of the chance that the windows up to lock all pass,\n"
                "given the flags ahead and each word's c[1] and parity of c[2] to c[31], over words uniform otherwise\n"
                "(zero where the flags are not periodic with the words)\n");
    std::printf("independent windows: sum over offsets r of r/35 times p(r)^k, with p(r) measured at arrivals\n\n");
    std::printf("%2s %-4s %10s %8s %10s %-21s %10s %9s %9s %10s %7s %11s %8s\n", "k", "rule", "trials", "wrong", "rate",
                "95% interval", "true", "hunt true", "hunt wrong", "estimate", "error", "independent", "seconds");

    std::vector<Tally> totals;
    for (size_t index = 0; index < lengths.size(); index++) {
        int length = (int)lengths[index];
        uint64_t trials = (uint64_t)trial_counts[index];

        auto start = std::chrono::steady_clock::now();
        std::vector<Tally> parts(threads);
        std::vector<std::thread> workers;
        for (int thread = 0; thread < threads; thread++) {
            workers.emplace_back([&, thread]() {
                for (uint64_t trial = (uint64_t)thread; trial < trials; trial += (uint64_t)threads)
                    run_trial(settings, length, trial, parts[thread]);
            });
        }
        for (std::thread &worker : workers)
            worker.join();
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        Tally total;
        for (const Tally &part : parts)
            total.merge(part);
        totals.push_back(total);

        for (int rule = 0; rule < 2; rule++) {
            double count = (double)total.wrong_locks[rule];
            double half_width = 1.96 * std::sqrt(count);
            double mean = rate(total.estimate[rule], (double)trials);
            double spread = rate(total.estimate_square[rule], (double)trials) - mean * mean;
            double error = mean > 0 ? std::sqrt(spread > 0 ? spread / (double)trials : 0.0) / mean : 0.0;

            double independent = 0.0;
            if (windows_to_lock(length, depths[rule]) > 0) {
                for (int offset = 1; offset < frame_bits; offset++) {
                    double chance = rate((double)total.passed[offset], (double)total.windows[offset]);
                    independent += offset / 35.0 * std::pow(chance, length);
                }
            }

            // normal approximation, and the rule of three for no event
            double lower = std::max(0.0, count - half_width);
            double upper = count == 0 ? 3.0 : count + half_width;
            char interval[64];
            std::snprintf(interval, sizeof interval, "%.2e-%.2e", rate(lower, (double)trials), rate(upper, (double)trials));
            char estimates[64] = "       n/a     n/a         n/a";
            if (settings.counter_bit < 0)
                std::snprintf(estimates, sizeof estimates, "%10.3e %6.1f%% %11.3e", mean, 100.0 * error, independent);
            std::printf("%2d %-4s %10llu %8llu %10.3e %-21s %10llu %9llu %9llu %s %8.1f\n", length, rule_names[rule],
                        (unsigned long long)trials, (unsigned long long)total.wrong_locks[rule], rate(count, (double)trials),
                        interval, (unsigned long long)total.true_locks[rule], (unsigned long long)total.hunting_true[rule],
                        (unsigned long long)total.hunting_wrong[rule], estimates, seconds);
        }
        std::fflush(stdout);
    }

    // by wrong offset: the first window's pass chance, and rule 3.0's estimate
    std::printf("\nby wrong offset: pass chance of the first window (passes), and rule 3.0's estimate per trial\n%6s", "offset");
    for (long long length : lengths)
        std::printf(" %20s %9s", ("k " + std::to_string(length) + " pass").c_str(), "estimate");
    std::printf("\n");
    for (int offset = 1; offset < frame_bits; offset++) {
        std::printf("%6d", offset);
        for (const Tally &total : totals) {
            char cell[64];
            std::snprintf(cell, sizeof cell, "%.2e (%llu)", rate((double)total.passed[offset], (double)total.windows[offset]),
                          (unsigned long long)total.passed[offset]);
            std::printf(" %20s %9.2e", cell, rate(total.offset_estimate[0][offset], (double)total.trials));
        }
        std::printf("\n");
    }

    // wrong locks, every one with revision 4.0's rule and the first two with 3.0's
    std::printf("\nwrong locks\n");
    for (const Tally &total : totals) {
        std::vector<Example> examples = total.examples;
        std::sort(examples.begin(), examples.end(), [](const Example &a, const Example &b) {
            return a.rule != b.rule ? a.rule > b.rule : a.trial < b.trial;
        });
        int old_shown = 0;
        for (const Example &example : examples) {
            if (example.rule == 0 && old_shown++ >= 2)
                continue;
            print_example(example);
        }
    }
    return 0;
}
