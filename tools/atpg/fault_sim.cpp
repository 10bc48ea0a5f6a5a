// Parallel-pattern stuck-at fault simulation of the capture model written by scripts/atpg.py.
// Values are three-valued, as two words a net: bits known to be 1 and bits known to be 0.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

using Word = uint64_t;

struct Cube {
    std::vector<int> slots;
    std::vector<int> values;
};

struct Type {
    std::vector<Cube> on;
    std::vector<Cube> off;
};

struct Cell {
    int type;
    int output;
    std::vector<int> inputs;
    int level;
};

struct Fault {
    int value;
    int stem;
    std::vector<std::pair<int, int>> pins;
    bool detected;
};

struct Source {
    int net;
    int kind;
    int bit;
};

enum { CONST0 = 0, CONST1 = 1, UNKNOWN = 2, FREE = 3 };

static void die(const std::string &message) {
    std::cerr << "fault_sim: " << message << std::endl;
    std::exit(2);
}

class Simulator {
  public:
    std::vector<Type> types;
    std::vector<Cell> cells;
    std::vector<Source> sources;
    std::vector<Fault> faults;
    std::vector<char> observed;
    int net_count = 0;
    int free_count = 0;
    long pattern_count = 0;
    long kept_count = 0;

    std::vector<Word> good_one, good_zero, bad_one, bad_zero;
    std::vector<int> stamp, queued, forced;
    std::vector<std::vector<int>> fanout;
    std::vector<std::vector<int>> buckets;
    std::vector<int> producer;
    int epoch = 0;
    int levels = 0;

    void read(const char *path) {
        std::ifstream in(path);
        if (!in)
            die(std::string("cannot open ") + path);
        std::string word;
        int count;

        in >> word >> count;
        if (word != "types")
            die("model: expected types");
        types.resize(count);
        for (auto &type : types) {
            int inputs, on, off;
            in >> word >> inputs >> on >> off;
            for (int side = 0; side < 2; side++) {
                auto &cubes = side == 0 ? type.on : type.off;
                cubes.resize(side == 0 ? on : off);
                for (auto &cube : cubes) {
                    unsigned mask, value;
                    in >> mask >> value;
                    for (int i = 0; i < inputs; i++) {
                        if (mask >> i & 1) {
                            cube.slots.push_back(i);
                            cube.values.push_back(value >> i & 1);
                        }
                    }
                }
            }
        }

        in >> word >> net_count;
        if (word != "nets")
            die("model: expected nets");
        in >> word >> count;
        if (word != "sources")
            die("model: expected sources");
        sources.resize(count);
        for (auto &source : sources)
            in >> source.net >> source.kind >> source.bit;
        in >> word >> free_count;
        if (word != "free")
            die("model: expected free");

        in >> word >> count;
        if (word != "cells")
            die("model: expected cells");
        cells.resize(count);
        producer.assign(net_count, -1);
        for (int index = 0; index < count; index++) {
            auto &cell = cells[index];
            int inputs;
            in >> cell.type >> cell.output >> inputs;
            cell.inputs.resize(inputs);
            for (auto &net : cell.inputs)
                in >> net;
            producer[cell.output] = index;
        }

        in >> word >> count;
        if (word != "observe")
            die("model: expected observe");
        observed.assign(net_count, 0);
        for (int i = 0; i < count; i++) {
            int net;
            in >> net;
            observed[net] = 1;
        }

        in >> word >> count;
        if (word != "faults")
            die("model: expected faults");
        faults.resize(count);
        for (auto &fault : faults) {
            int pins;
            in >> fault.value >> word;
            fault.stem = -1;
            fault.detected = false;
            if (word == "stem") {
                in >> fault.stem;
            } else if (word == "pins") {
                in >> pins;
                fault.pins.resize(pins);
                for (auto &pin : fault.pins)
                    in >> pin.first >> pin.second;
            } else {
                die("model: bad fault site " + word);
            }
        }
        if (!in)
            die("model: file ends early");

        // levels and fanout
        fanout.assign(net_count, {});
        for (int index = 0; index < (int)cells.size(); index++) {
            auto &cell = cells[index];
            cell.level = 0;
            for (int net : cell.inputs) {
                fanout[net].push_back(index);
                if (producer[net] >= 0) {
                    if (producer[net] >= index)
                        die("model: cells out of order");
                    cell.level = std::max(cell.level, cells[producer[net]].level + 1);
                }
            }
            levels = std::max(levels, cell.level + 1);
        }
        buckets.assign(levels, {});
        good_one.assign(net_count, 0);
        good_zero.assign(net_count, 0);
        bad_one.assign(net_count, 0);
        bad_zero.assign(net_count, 0);
        stamp.assign(net_count, 0);
        queued.assign(cells.size(), 0);
        forced.assign(cells.size(), 0);
    }

    void evaluate(const Cell &cell, const Word *one, const Word *zero, Word &out_one, Word &out_zero) {
        const Type &type = types[cell.type];
        out_one = 0;
        out_zero = 0;
        for (int side = 0; side < 2; side++) {
            Word result = 0;
            for (const Cube &cube : side == 0 ? type.on : type.off) {
                Word term = ~Word(0);
                for (size_t i = 0; i < cube.slots.size(); i++)
                    term &= cube.values[i] ? one[cube.slots[i]] : zero[cube.slots[i]];
                result |= term;
            }
            (side == 0 ? out_one : out_zero) = result;
        }
    }

    void good(const std::vector<Word> &free_words) {
        for (const auto &source : sources) {
            Word one = 0, zero = 0;
            if (source.kind == CONST1)
                one = ~Word(0);
            else if (source.kind == CONST0)
                zero = ~Word(0);
            else if (source.kind == FREE) {
                one = free_words[source.bit];
                zero = ~one;
            }
            good_one[source.net] = one;
            good_zero[source.net] = zero;
        }
        Word one[16], zero[16];
        for (const auto &cell : cells) {
            for (size_t i = 0; i < cell.inputs.size(); i++) {
                one[i] = good_one[cell.inputs[i]];
                zero[i] = good_zero[cell.inputs[i]];
            }
            evaluate(cell, one, zero, good_one[cell.output], good_zero[cell.output]);
        }
    }

    void schedule_fanout(int net, int &low) {
        for (int reader : fanout[net]) {
            if (queued[reader] != epoch) {
                queued[reader] = epoch;
                buckets[cells[reader].level].push_back(reader);
                low = std::min(low, cells[reader].level);
            }
        }
    }

    // the patterns of the word in which the fault shows at an observed net
    Word simulate(const Fault &fault, Word valid) {
        epoch++;
        int low = levels;
        Word seen = 0;
        Word stuck_one = fault.value ? ~Word(0) : 0;
        if (fault.stem >= 0) {
            int net = fault.stem;
            Word diff = ((stuck_one ^ good_one[net]) | (~stuck_one ^ good_zero[net])) & valid;
            if (!diff)
                return 0;
            bad_one[net] = stuck_one;
            bad_zero[net] = ~stuck_one;
            stamp[net] = epoch;
            if (observed[net])
                seen |= ((good_one[net] & ~stuck_one) | (good_zero[net] & stuck_one)) & valid;
            if (seen)
                return seen;
            schedule_fanout(net, low);
        } else {
            for (auto &pin : fault.pins) {
                forced[pin.first] = epoch;
                if (queued[pin.first] != epoch) {
                    queued[pin.first] = epoch;
                    buckets[cells[pin.first].level].push_back(pin.first);
                    low = std::min(low, cells[pin.first].level);
                }
            }
        }

        Word one[16], zero[16];
        for (int level = low; level < levels; level++) {
            auto &bucket = buckets[level];
            for (size_t k = 0; k < bucket.size(); k++) {
                int index = bucket[k];
                const Cell &cell = cells[index];
                for (size_t i = 0; i < cell.inputs.size(); i++) {
                    int net = cell.inputs[i];
                    bool bad = stamp[net] == epoch;
                    one[i] = bad ? bad_one[net] : good_one[net];
                    zero[i] = bad ? bad_zero[net] : good_zero[net];
                }
                if (forced[index] == epoch) {
                    for (auto &pin : fault.pins) {
                        if (pin.first == index) {
                            one[pin.second] = stuck_one;
                            zero[pin.second] = ~stuck_one;
                        }
                    }
                }
                Word out_one, out_zero;
                evaluate(cell, one, zero, out_one, out_zero);
                int net = cell.output;
                Word diff = ((out_one ^ good_one[net]) | (out_zero ^ good_zero[net])) & valid;
                if (!diff)
                    continue;
                bad_one[net] = out_one;
                bad_zero[net] = out_zero;
                stamp[net] = epoch;
                if (observed[net])
                    seen |= ((good_one[net] & out_zero) | (good_zero[net] & out_one)) & valid;
                if (seen)
                    break;
                schedule_fanout(net, low);
            }
            if (seen) {
                for (int rest = level; rest < levels; rest++)
                    buckets[rest].clear();
                return seen;
            }
            bucket.clear();
        }
        return 0;
    }

    // one word of patterns; prints new detections and writes the patterns that found them
    int run_word(const std::vector<Word> &free_words, int width, std::ofstream &kept) {
        Word valid = width == 64 ? ~Word(0) : ((Word(1) << width) - 1);
        good(free_words);
        Word keep = 0;
        int found = 0;
        for (size_t index = 0; index < faults.size(); index++) {
            Fault &fault = faults[index];
            if (fault.detected)
                continue;
            Word seen = simulate(fault, valid);
            if (!seen)
                continue;
            int bit = __builtin_ctzll(seen);
            fault.detected = true;
            found++;
            keep |= Word(1) << bit;
            std::printf("d %zu %ld\n", index, pattern_count + bit);
        }
        for (int bit = 0; bit < width; bit++) {
            if (!(keep >> bit & 1))
                continue;
            kept << (pattern_count + bit) << ' ';
            for (int i = 0; i < free_count; i++)
                kept << char('0' + (free_words[i] >> bit & 1));
            kept << '\n';
            kept_count++;
        }
        pattern_count += width;
        return found;
    }
};

int main(int argc, char **argv) {
    if (argc != 3)
        die("usage: fault_sim MODEL KEPT_PATTERNS");
    Simulator sim;
    sim.read(argv[1]);
    std::ofstream kept(argv[2]);
    if (!kept)
        die(std::string("cannot write ") + argv[2]);
    std::printf("ready %zu cells %zu faults %d levels\n", sim.cells.size(), sim.faults.size(), sim.levels);
    std::fflush(stdout);

    std::string line;
    while (std::getline(std::cin, line)) {
        std::istringstream command(line);
        std::string verb;
        command >> verb;
        if (verb == "quit")
            break;
        if (verb == "random") {
            long words, idle_limit;
            uint64_t seed;
            command >> words >> idle_limit >> seed;
            uint64_t state = seed * 0x9e3779b97f4a7c15ULL + 1;
            long idle = 0, word = 0;
            std::vector<Word> free_words(sim.free_count);
            for (; word < words && idle < idle_limit; word++) {
                for (auto &value : free_words) {
                    state ^= state << 13;
                    state ^= state >> 7;
                    state ^= state << 17;
                    value = state;
                }
                idle = sim.run_word(free_words, 64, kept) ? 0 : idle + 1;
                std::fflush(stdout);
            }
            std::printf("end %ld %ld\n", word * 64, sim.kept_count);
        } else if (verb == "patterns") {
            long count;
            command >> count;
            std::vector<std::string> patterns(count);
            for (auto &pattern : patterns) {
                if (!std::getline(std::cin, pattern) || (int)pattern.size() != sim.free_count)
                    die("pattern of the wrong width");
            }
            for (long start = 0; start < count; start += 64) {
                int width = (int)std::min<long>(64, count - start);
                std::vector<Word> free_words(sim.free_count, 0);
                for (int bit = 0; bit < width; bit++)
                    for (int i = 0; i < sim.free_count; i++)
                        if (patterns[start + bit][i] == '1')
                            free_words[i] |= Word(1) << bit;
                sim.run_word(free_words, width, kept);
            }
            std::printf("end %ld %ld\n", count, sim.kept_count);
        } else {
            die("unknown command " + verb);
        }
        std::fflush(stdout);
        kept.flush();
    }
    return 0;
}
