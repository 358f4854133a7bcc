// stuck-at fault simulation of the capture patterns and the chain test, 64 patterns a word
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <mutex>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <tuple>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t Word;

const int MAX_PULSES = 4;
const Word ALL = ~Word(0);

// three values per lane: one set means 1, zero set means 0, neither means unknown
struct Value {
    Word one, zero;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};

static inline Value negate(Value a) { return {a.zero, a.one}; }
static inline Value conj(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value disj(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Value exclusive(Value a, Value b) {
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
static inline Value constant(int bit) { return bit ? Value{ALL, 0} : Value{0, ALL}; }
static inline Value select(Value when, Value a, Value b) {
    // a where when is 1, b where 0, and a value only where both agree when unknown
    Value chosen = disj(conj(when, a), conj(negate(when), b));
    Word unknown = ~(when.one | when.zero);
    Word agree_one = a.one & b.one & unknown, agree_zero = a.zero & b.zero & unknown;
    chosen.one |= agree_one;
    chosen.zero |= agree_zero;
    return chosen;
}
static inline Value masked(Value value, Word lanes, Value old) {
    return {(value.one & lanes) | (old.one & ~lanes), (value.zero & lanes) | (old.zero & ~lanes)};
}
// lanes where both are known and differ
static inline Word differ(Value a, Value b) { return (a.one & b.zero) | (a.zero & b.one); }

enum Kind { COMB, TIE0, TIE1, ICG, SDFF, DFF, DFFASR, SRAM };
enum Op { NOT = -1, AND = -2, OR = -3, XOR = -4 };

struct Type {
    string master;
    Kind kind = COMB;
    vector<string> inputs, outputs;
    vector<vector<int>> programs;
};

struct Cell {
    string name;
    int type = 0;
    vector<int> inputs, outputs;
    int level = 0;
    int flop = -1;
    int macro = -1;
    bool clock = false;
    bool shift_relevant = false;
};

struct Macro {
    int cell;
    int width;
    int address[8];
    int write_enable, clock, enable;
    vector<int> data_in, data_out;
    int address_pin[8];
    int write_enable_pin, clock_pin, enable_pin;
    vector<int> data_pin;
};

struct Site {
    int net = -1;
    int cell = -1, pin = -1;
    int value = 0;
};

struct Fault {
    int id;
    string site_name;
    vector<Site> sites;
    string group;
    int members = 1;
};

struct Pattern {
    int pulses = 1;
    string load, apply;
};

static vector<string> split(const string &line) {
    vector<string> words;
    std::istringstream stream(line);
    string word;
    while (stream >> word) words.push_back(word);
    return words;
}

static void fail(const string &message) {
    std::fprintf(stderr, "faultsim: %s\n", message.c_str());
    std::exit(1);
}

struct Circuit {
    vector<string> net_names;
    vector<int> driver;
    vector<vector<std::pair<int, int>>> loads;
    vector<std::pair<int, string>> inputs, outputs;
    std::unordered_map<string, int> port_net, input_index, output_index;
    vector<Type> types;
    vector<Cell> cells;
    std::unordered_map<string, int> cell_index;
    vector<int> order, clock_order, shift_order, boundary_nets;
    vector<int> flops, scan_cells, offchain_states;
    vector<int> flop_of_scan;
    vector<Macro> macros;
    vector<vector<int>> chains;
    vector<string> chain_in, chain_out;
    vector<int> clock_data_nets;
    int levels = 0;
    int clock_net = -1;

    // cells of a sequence laid out in evaluation order, with their programs
    struct Sequence {
        vector<int> cell, input_start, output_start, program_start;
        vector<Kind> kind;
        vector<int> inputs, outputs;
    };
    Sequence whole, shift_region, clock_region;
    vector<int> flop_output, asynchronous_flops;
    vector<Kind> flop_kind;
    vector<int> tokens, token_start, token_length;
    vector<int> type_first_program;

    void recompile() {
        compile_programs();
        whole = compile(order);
        shift_region = compile(shift_order);
        clock_region = compile(clock_order);
    }

    void compile_programs() {
        tokens.clear();
        token_start.clear();
        token_length.clear();
        type_first_program.assign(types.size(), 0);
        for (size_t t = 0; t < types.size(); t++) {
            type_first_program[t] = token_start.size();
            for (auto &program : types[t].programs) {
                token_start.push_back(tokens.size());
                token_length.push_back(program.size());
                tokens.insert(tokens.end(), program.begin(), program.end());
            }
        }
    }

    Sequence compile(const vector<int> &list) const {
        Sequence sequence;
        for (int c : list) {
            const Cell &cell = cells[c];
            sequence.cell.push_back(c);
            sequence.input_start.push_back(sequence.inputs.size());
            sequence.inputs.insert(sequence.inputs.end(), cell.inputs.begin(), cell.inputs.end());
            sequence.output_start.push_back(sequence.outputs.size());
            sequence.outputs.insert(sequence.outputs.end(), cell.outputs.begin(), cell.outputs.end());
            sequence.program_start.push_back(type_first_program[cell.type]);
            sequence.kind.push_back(types[cell.type].kind);
        }
        sequence.input_start.push_back(sequence.inputs.size());
        sequence.output_start.push_back(sequence.outputs.size());
        return sequence;
    }

    void read(const string &path) {
        std::ifstream file(path);
        if (!file) fail("cannot read " + path);
        string line;
        bool ended = false;
        std::unordered_map<int, int> offchain;
        vector<std::pair<int, vector<int>>> chain_lines;
        while (std::getline(file, line)) {
            vector<string> words = split(line);
            if (words.empty()) continue;
            const string &key = words[0];
            if (key == "circuit" || key == "liberty") continue;
            if (key == "net") {
                int id = std::stoi(words[1]);
                if (id != (int)net_names.size()) fail("net ids out of order at " + words[1]);
                net_names.push_back(words[2]);
            } else if (key == "input" || key == "output") {
                int net = std::stoi(words[1]);
                (key == "input" ? inputs : outputs).push_back({net, words[2]});
                if (key == "input") {
                    port_net[words[2]] = net;
                    input_index[words[2]] = inputs.size() - 1;
                } else {
                    output_index[words[2]] = outputs.size() - 1;
                }
            } else if (key == "type") {
                Type type;
                int id = std::stoi(words[1]);
                if (id != (int)types.size()) fail("type ids out of order");
                type.master = words[2];
                const string &kind = words[3];
                type.kind = kind == "comb" ? COMB : kind == "tie0" ? TIE0 : kind == "tie1" ? TIE1 : kind == "icg" ? ICG
                          : kind == "sdff" ? SDFF : kind == "dff" ? DFF : kind == "dffasr" ? DFFASR : kind == "sram" ? SRAM
                          : (fail("unknown kind " + kind), COMB);
                size_t position = 4;
                int count = std::stoi(words[position++]);
                for (int i = 0; i < count; i++) type.inputs.push_back(words[position++]);
                count = std::stoi(words[position++]);
                for (int i = 0; i < count; i++) type.outputs.push_back(words[position++]);
                type.programs.resize(type.outputs.size());
                types.push_back(type);
            } else if (key == "function") {
                Type &type = types.at(std::stoi(words[1]));
                string pin = words[2];
                if (!pin.empty() && pin.back() == ':') pin.pop_back();
                auto found = std::find(type.outputs.begin(), type.outputs.end(), pin);
                if (found == type.outputs.end()) fail("function for unknown pin " + pin + " of " + type.master);
                vector<int> &program = type.programs[found - type.outputs.begin()];
                for (size_t i = 3; i < words.size(); i++) {
                    const string &token = words[i];
                    if (token == "!") program.push_back(NOT);
                    else if (token == "&") program.push_back(AND);
                    else if (token == "|") program.push_back(OR);
                    else if (token == "^") program.push_back(XOR);
                    else {
                        auto input = std::find(type.inputs.begin(), type.inputs.end(), token);
                        if (input == type.inputs.end()) fail("function of " + type.master + " names " + token);
                        program.push_back(input - type.inputs.begin());
                    }
                }
            } else if (key == "cell") {
                Cell cell;
                int id = std::stoi(words[1]);
                if (id != (int)cells.size()) fail("cell ids out of order");
                cell.name = words[2];
                cell.type = std::stoi(words[3]);
                const Type &type = types.at(cell.type);
                size_t position = 4;
                if (words.size() != position + type.inputs.size() + type.outputs.size())
                    fail("cell " + cell.name + " has the wrong pin count");
                for (size_t i = 0; i < type.inputs.size(); i++) cell.inputs.push_back(std::stoi(words[position++]));
                for (size_t i = 0; i < type.outputs.size(); i++) cell.outputs.push_back(std::stoi(words[position++]));
                cell_index[cell.name] = id;
                cells.push_back(cell);
            } else if (key == "chain") {
                int length = std::stoi(words[4]);
                vector<int> members;
                for (int i = 0; i < length; i++) members.push_back(std::stoi(words.at(5 + i)));
                if ((int)words.size() != 5 + length) fail("chain line with the wrong length");
                chain_lines.push_back({std::stoi(words[1]), members});
                chain_in.push_back(words[2]);
                chain_out.push_back(words[3]);
            } else if (key == "offchain") {
                offchain[std::stoi(words[1])] = std::stoi(words[2]);
            } else if (key == "end") {
                ended = true;
            } else {
                fail("cannot read circuit line: " + line.substr(0, 60));
            }
        }
        if (!ended) fail(path + " has no end line");
        for (auto &[index, members] : chain_lines) {
            if (index != (int)chains.size()) fail("chains out of order");
            chains.push_back(members);
        }
        build(offchain);
    }

    void build(const std::unordered_map<int, int> &offchain) {
        size_t count = net_names.size();
        driver.assign(count, -1);
        loads.assign(count, {});
        for (auto &[net, name] : inputs) driver[net] = -2;
        for (size_t c = 0; c < cells.size(); c++) {
            for (int net : cells[c].outputs) {
                if (driver[net] != -1) fail("net " + net_names[net] + " has two drivers");
                driver[net] = c;
            }
            for (size_t pin = 0; pin < cells[c].inputs.size(); pin++) loads[cells[c].inputs[pin]].push_back({c, pin});
        }
        for (size_t net = 0; net < count; net++)
            if (driver[net] == -1) fail("net " + net_names[net] + " has no driver");

        // flops: scan cells in chain order, then the flops off the chains
        vector<char> on_chain(cells.size(), 0);
        for (auto &chain : chains)
            for (int c : chain) {
                if (types[cells[c].type].kind != SDFF) fail("chain cell " + cells[c].name + " is no scan flop");
                if (on_chain[c]) fail("cell " + cells[c].name + " is on two chains");
                on_chain[c] = 1;
                cells[c].flop = flops.size();
                flops.push_back(c);
                scan_cells.push_back(c);
            }
        for (size_t c = 0; c < cells.size(); c++) {
            Kind kind = types[cells[c].type].kind;
            if ((kind == SDFF || kind == DFF || kind == DFFASR) && !on_chain[c]) {
                auto found = offchain.find(c);
                if (found == offchain.end()) fail("flop " + cells[c].name + " is neither on a chain nor listed off them");
                cells[c].flop = flops.size();
                flops.push_back(c);
                offchain_states.push_back(found->second);
            }
            if (kind == SRAM) {
                Macro macro;
                macro.cell = c;
                const Type &type = types[cells[c].type];
                auto number = [&](const string &name) {
                    auto found = std::find(type.inputs.begin(), type.inputs.end(), name);
                    if (found == type.inputs.end()) fail(type.master + " has no pin " + name);
                    return int(found - type.inputs.begin());
                };
                auto pin = [&](const string &name) { return cells[c].inputs[number(name)]; };
                for (int bit = 0; bit < 8; bit++) {
                    macro.address[bit] = pin("addr_in[" + std::to_string(bit) + "]");
                    macro.address_pin[bit] = number("addr_in[" + std::to_string(bit) + "]");
                }
                macro.write_enable = pin("we_in");
                macro.clock = pin("clk");
                macro.enable = pin("ce_in");
                macro.write_enable_pin = number("we_in");
                macro.clock_pin = number("clk");
                macro.enable_pin = number("ce_in");
                macro.width = type.outputs.size();
                for (int bit = 0; bit < macro.width; bit++) {
                    macro.data_in.push_back(pin("wd_in[" + std::to_string(bit) + "]"));
                    macro.data_pin.push_back(number("wd_in[" + std::to_string(bit) + "]"));
                    if (type.outputs[bit] != "rd_out[" + std::to_string(bit) + "]") fail(type.master + " output order");
                    macro.data_out.push_back(cells[c].outputs[bit]);
                }
                cells[c].macro = macros.size();
                macros.push_back(macro);
            }
        }

        // levels of the combinational cells
        vector<int> pending(cells.size(), 0);
        vector<int> ready;
        for (size_t c = 0; c < cells.size(); c++) {
            if (!combinational(c)) continue;
            for (int net : cells[c].inputs)
                if (driver[net] >= 0 && combinational(driver[net])) pending[c]++;
            if (pending[c] == 0) ready.push_back(c);
        }
        while (!ready.empty()) {
            int c = ready.back();
            ready.pop_back();
            order.push_back(c);
            for (int net : cells[c].outputs)
                for (auto &[load, pin] : loads[net]) {
                    if (!combinational(load)) continue;
                    cells[load].level = std::max(cells[load].level, cells[c].level + 1);
                    if (--pending[load] == 0) ready.push_back(load);
                }
        }
        size_t combinational_count = 0;
        for (size_t c = 0; c < cells.size(); c++) combinational_count += combinational(c);
        if (order.size() != combinational_count) fail("the combinational logic has a loop");
        std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return cells[a].level < cells[b].level; });
        for (int c : order) levels = std::max(levels, cells[c].level + 1);

        // the clock network: fan-out of clk through combinational cells
        auto port = port_net.find("clk");
        if (port == port_net.end()) fail("no clk port");
        clock_net = port->second;
        vector<char> clock_nets(count, 0);
        clock_nets[clock_net] = 1;
        for (int c : order) {
            bool fed = false;
            for (int net : cells[c].inputs) fed |= clock_nets[net];
            if (!fed) continue;
            cells[c].clock = true;
            clock_order.push_back(c);
            for (int net : cells[c].outputs) clock_nets[net] = 1;
        }
        for (int c : clock_order) {
            const Type &type = types[cells[c].type];
            for (size_t pin = 0; pin < cells[c].inputs.size(); pin++) {
                int net = cells[c].inputs[pin];
                if (clock_nets[net]) continue;
                if (type.kind != ICG) clock_data_nets.push_back(net);
            }
            for (int net : cells[c].outputs)
                for (auto &[load, pin] : loads[net]) {
                    Kind kind = types[cells[load].type].kind;
                    const string &name = types[cells[load].type].inputs[pin];
                    bool clock_pin = ((kind == SDFF || kind == DFF || kind == DFFASR) && name == "CLK")
                                     || (kind == SRAM && name == "clk") || cells[load].clock;
                    if (!clock_pin) fail("clock net " + net_names[net] + " reaches pin " + name + " of " + cells[load].name);
                }
        }
        for (auto &[net, name] : outputs)
            if (clock_nets[net]) fail("clock net reaches output " + name);

        // cells that can reach a scan input, scan enable, clock pin or scan output in the shift
        // a scan flop's D pin is left out: with scan_en high it matters only under a fault on SE,
        // and the flush reads it as unknown once a difference has left this region
        vector<char> relevant(count, 0);
        for (int c : flops) {
            Kind kind = types[cells[c].type].kind;
            for (size_t pin = kind == SDFF ? 1 : 0; pin < cells[c].inputs.size(); pin++) relevant[cells[c].inputs[pin]] = 1;
        }
        for (auto &macro : macros) relevant[macro.clock] = relevant[macro.enable] = 1;
        for (auto &name : chain_out) relevant[port_of_output(name)] = 1;
        for (auto position = order.rbegin(); position != order.rend(); ++position) {
            int c = *position;
            bool reaches = false;
            for (int net : cells[c].outputs) reaches |= relevant[net];
            if (!reaches) continue;
            cells[c].shift_relevant = true;
            for (int net : cells[c].inputs) relevant[net] = 1;
        }
        for (int c : order)
            if (cells[c].shift_relevant) shift_order.push_back(c);
        for (size_t f = 0; f < flops.size(); f++) {
            flop_output.push_back(cells[flops[f]].outputs[0]);
            flop_kind.push_back(types[cells[flops[f]].type].kind);
            if (flop_kind.back() == DFFASR) asynchronous_flops.push_back(f);
        }
        recompile();
        // nets of the region that also feed logic outside it
        for (size_t net = 0; net < count; net++) {
            if (!relevant[net]) continue;
            for (auto &[load, pin] : loads[net]) {
                const Cell &cell = cells[load];
                bool inside = (combinational(load) && cell.shift_relevant) || (cell.flop >= 0 && !(types[cell.type].kind == SDFF && pin == 0))
                              || cell.macro >= 0;
                if (!inside) { boundary_nets.push_back(net); break; }
            }
        }
    }

    int port_of_output(const string &name) {
        for (auto &[net, port] : outputs)
            if (port == name) return net;
        fail("no output " + name);
        return -1;
    }

    bool combinational(int c) const {
        Kind kind = types[cells[c].type].kind;
        return kind == COMB || kind == TIE0 || kind == TIE1 || kind == ICG;
    }

    int pin_index(int c, const string &pin) const {
        const Type &type = types[cells[c].type];
        for (size_t i = 0; i < type.inputs.size(); i++)
            if (type.inputs[i] == pin) return i;
        for (size_t i = 0; i < type.outputs.size(); i++)
            if (type.outputs[i] == pin) return -2 - (int)i;
        return -1;
    }
};

static inline Value run_program(const int *token, int length, const Value *pins) {
    Value stack[8];
    int top = 0;
    for (int i = 0; i < length; i++) {
        int t = token[i];
        if (t >= 0) stack[top++] = pins[t];
        else if (t == NOT) stack[top - 1] = negate(stack[top - 1]);
        else {
            Value b = stack[--top], a = stack[--top];
            stack[top++] = t == AND ? conj(a, b) : t == OR ? disj(a, b) : exclusive(a, b);
        }
    }
    return stack[0];
}

// output k of the i-th cell of a sequence
static inline Value sequence_output(const Circuit &circuit, const Circuit::Sequence &sequence, size_t i, int k,
                                    const Value *pins) {
    Kind kind = sequence.kind[i];
    if (kind == TIE0) return constant(0);
    if (kind == TIE1) return constant(1);
    int slot = sequence.program_start[i] + (k - sequence.output_start[i]);
    return run_program(&circuit.tokens[circuit.token_start[slot]], circuit.token_length[slot], pins);
}

// every cell of a sequence, fault-free
static void evaluate_sequence(const Circuit &circuit, const Circuit::Sequence &sequence, Value *values) {
    size_t count = sequence.cell.size();
    for (size_t i = 0; i < count; i++) {
        Value pins[16];
        int first = sequence.input_start[i], last = sequence.input_start[i + 1];
        for (int k = first; k < last; k++) pins[k - first] = values[sequence.inputs[k]];
        for (int k = sequence.output_start[i]; k < sequence.output_start[i + 1]; k++)
            values[sequence.outputs[k]] = sequence_output(circuit, sequence, i, k, pins);
    }
}

// one cell output from its input values
static Value evaluate(const Type &type, int output, const Value *pins) {
    if (type.kind == TIE0) return constant(0);
    if (type.kind == TIE1) return constant(1);
    Value stack[32];
    int top = 0;
    for (int token : type.programs[output]) {
        if (token >= 0) {
            stack[top++] = pins[token];
        } else if (token == NOT) {
            stack[top - 1] = negate(stack[top - 1]);
        } else {
            Value b = stack[--top], a = stack[--top];
            stack[top++] = token == AND ? conj(a, b) : token == OR ? disj(a, b) : exclusive(a, b);
        }
    }
    return stack[0];
}

// per-lane sram content within one pattern: the words written since its start
struct Entry {
    int address;
    vector<Word> one, zero;
};
struct Memory {
    bool unknown = false;
    vector<Entry> entries;
};

struct Options {
    string circuit_dir, patterns, out, faults, mask;
    int threads = 4;
    bool keep = false, flush = false, flush_faults = false, observe_macro_inputs = false;
    string plant, break_cell, targets;
};

struct Responses {
    vector<vector<string>> strobes;
    vector<string> unloads;
    vector<string> flush_in, flush_out;
};

struct Simulator {
    Circuit &circuit;
    const Options &options;
    vector<string> pattern_inputs;
    vector<int> pattern_input_nets;
    vector<Pattern> patterns;
    int test_mode_net = -1, scan_en_net = -1;
    vector<int> scan_in_nets;
    Responses mask;
    bool have_mask = false;

    // fault-free machine for one block of 64 patterns
    int block_pulses = 0;
    Word active[MAX_PULSES] = {};
    vector<Value> frame[MAX_PULSES], post[MAX_PULSES];
    vector<Value> state[MAX_PULSES + 1];
    vector<vector<Memory>> memory[MAX_PULSES + 1];
    vector<vector<Value>> read_data[MAX_PULSES + 1];

    Simulator(Circuit &circuit, const Options &options) : circuit(circuit), options(options) {}

    void setup() {
        for (auto &[net, name] : circuit.inputs) {
            if (name == "clk") continue;
            if (name == "test_mode") { test_mode_net = net; continue; }
            if (name == "scan_en") { scan_en_net = net; continue; }
            if (name.rfind("scan_in[", 0) == 0) { scan_in_nets.push_back(net); continue; }
            pattern_inputs.push_back(name);
            pattern_input_nets.push_back(net);
        }
        if (test_mode_net < 0 || scan_en_net < 0) fail("no test_mode or scan_en port");
        if (!options.break_cell.empty()) {
            bool found = false;
            for (auto &type : circuit.types)
                if (type.master == options.break_cell && type.kind == COMB) {
                    for (auto &program : type.programs) program.push_back(NOT);
                    found = true;
                }
            if (!found) fail("no combinational cell type " + options.break_cell + " to break");
            circuit.recompile();
        }
    }

    void read_patterns(const string &path) {
        std::ifstream file(path);
        if (!file) fail("cannot read " + path);
        string line;
        while (std::getline(file, line)) {
            vector<string> words = split(line);
            if (words.empty()) continue;
            if (words[0] == "inputs") {
                vector<string> names(words.begin() + 1, words.end());
                if (names != pattern_inputs) fail(path + ": the inputs line differs from the circuit's pattern inputs");
            } else if (words[0] == "outputs") {
                if ((int)words.size() - 1 != (int)circuit.outputs.size()) fail(path + ": outputs line");
                for (size_t i = 1; i < words.size(); i++)
                    if (words[i] != circuit.outputs[i - 1].second) fail(path + ": outputs line order");
            } else if (words[0] == "cells") {
                if (std::stoi(words[1]) != (int)circuit.scan_cells.size()) fail(path + ": scan cell count");
            } else if (words[0] == "pattern") {
                if (std::stoi(words[1]) != (int)patterns.size()) fail(path + ": patterns out of order");
                Pattern pattern;
                pattern.pulses = std::stoi(words[2]);
                if (pattern.pulses < 1 || pattern.pulses > MAX_PULSES) fail(path + ": pulse count");
                patterns.push_back(pattern);
            } else if (words[0] == "load") {
                if (patterns.empty() || words.size() != 2 || words[1].size() != circuit.scan_cells.size())
                    fail(path + ": load line");
                patterns.back().load = words[1];
            } else if (words[0] == "apply") {
                if (patterns.empty() || words.size() != 2 || words[1].size() != pattern_inputs.size())
                    fail(path + ": apply line");
                patterns.back().apply = words[1];
            } else if (words[0] == "flush" || words[0] == "flushin" || words[0] == "flushout") {
                continue;
            } else {
                fail(path + ": cannot read " + line.substr(0, 40));
            }
        }
        for (auto &pattern : patterns)
            if (pattern.load.empty() || pattern.apply.empty()) fail(path + ": a pattern lacks its load or apply line");
    }

    void read_mask(const string &path) {
        std::ifstream file(path);
        if (!file) fail("cannot read " + path);
        string line;
        int current = -1;
        while (std::getline(file, line)) {
            vector<string> words = split(line);
            if (words.empty()) continue;
            if (words[0] == "pattern") {
                current = std::stoi(words[1]);
                if (current != (int)mask.strobes.size()) fail(path + ": patterns out of order");
                mask.strobes.push_back({});
                mask.unloads.push_back("");
            } else if (words[0] == "strobe") {
                if (std::stoi(words[1]) != (int)mask.strobes[current].size()) fail(path + ": strobes out of order");
                mask.strobes[current].push_back(words.at(2));
            } else if (words[0] == "unload") {
                mask.unloads[current] = words.at(1);
            } else if (words[0] == "flushin") {
                mask.flush_in.push_back(words.at(2));
            } else if (words[0] == "flushout") {
                mask.flush_out.push_back(words.at(2));
            }
        }
        if (mask.strobes.size() != patterns.size()) fail(path + ": pattern count differs from the patterns file");
        for (size_t p = 0; p < patterns.size(); p++) {
            if ((int)mask.strobes[p].size() != patterns[p].pulses) fail(path + ": strobe count of a pattern");
            if (mask.unloads[p].size() != circuit.scan_cells.size()) fail(path + ": unload length");
        }
        have_mask = true;
    }

    // observed lanes of each bit in a block: unmasked where the file gives 0 or 1
    vector<Word> strobe_observed[MAX_PULSES];
    vector<Word> unload_observed;

    void observe(int base) {
        int lanes = std::min<int>(64, patterns.size() - base);
        for (int pulse = 0; pulse < MAX_PULSES; pulse++) {
            strobe_observed[pulse].assign(circuit.outputs.size(), 0);
            for (size_t o = 0; o < circuit.outputs.size(); o++)
                for (int lane = 0; lane < lanes; lane++) {
                    int p = base + lane;
                    if (pulse >= patterns[p].pulses) continue;
                    if (!have_mask || mask.strobes[p][pulse][o] != 'X') strobe_observed[pulse][o] |= Word(1) << lane;
                }
        }
        unload_observed.assign(circuit.scan_cells.size(), 0);
        for (size_t f = 0; f < circuit.scan_cells.size(); f++)
            for (int lane = 0; lane < lanes; lane++)
                if (!have_mask || mask.unloads[base + lane][f] != 'X') unload_observed[f] |= Word(1) << lane;
    }

    // fault-free block
    void simulate_block(int base) {
        size_t nets = circuit.net_names.size();
        int lanes = std::min<int>(64, patterns.size() - base);
        block_pulses = 0;
        for (int pulse = 0; pulse < MAX_PULSES; pulse++) active[pulse] = 0;
        for (int lane = 0; lane < lanes; lane++) {
            block_pulses = std::max(block_pulses, patterns[base + lane].pulses);
            for (int pulse = 0; pulse < patterns[base + lane].pulses; pulse++) active[pulse] |= Word(1) << lane;
        }
        state[0].assign(circuit.flops.size(), Value{});
        for (size_t f = 0; f < circuit.flops.size(); f++) {
            Value value{};
            if (f < circuit.scan_cells.size()) {
                for (int lane = 0; lane < lanes; lane++)
                    (patterns[base + lane].load[f] == '1' ? value.one : value.zero) |= Word(1) << lane;
            } else {
                value = constant(circuit.offchain_states[f - circuit.scan_cells.size()]);
            }
            state[0][f] = value;
        }
        observe(base);
        memory[0].assign(circuit.macros.size(), vector<Memory>(64));
        read_data[0].assign(circuit.macros.size(), {});
        for (size_t m = 0; m < circuit.macros.size(); m++) read_data[0][m].assign(circuit.macros[m].width, Value{});

        vector<Value> applied(pattern_inputs.size());
        for (size_t i = 0; i < pattern_inputs.size(); i++)
            for (int lane = 0; lane < lanes; lane++)
                (patterns[base + lane].apply[i] == '1' ? applied[i].one : applied[i].zero) |= Word(1) << lane;

        for (int pulse = 0; pulse < block_pulses; pulse++) {
            vector<Value> &values = frame[pulse];
            values.assign(nets, Value{});
            for (size_t i = 0; i < pattern_inputs.size(); i++) values[pattern_input_nets[i]] = applied[i];
            values[test_mode_net] = constant(1);
            values[scan_en_net] = constant(0);
            values[circuit.clock_net] = constant(0);
            for (int net : scan_in_nets) values[net] = constant(0);
            vector<Value> current = state[pulse];
            load_sources(values, current, read_data[pulse]);
            evaluate_sequence(circuit, circuit.whole, values.data());
            if (apply_asynchronous(values, current, nullptr)) {
                load_sources(values, current, read_data[pulse]);
                evaluate_sequence(circuit, circuit.whole, values.data());
                state[pulse] = current;
            }
            // the clock network with clk high
            post[pulse] = values;
            post[pulse][circuit.clock_net] = constant(1);
            evaluate_sequence(circuit, circuit.clock_region, post[pulse].data());

            state[pulse + 1] = current;
            for (size_t f = 0; f < circuit.flops.size(); f++)
                state[pulse + 1][f] = masked(next_state(circuit.flops[f], values, post[pulse], current[f], nullptr),
                                             active[pulse], current[f]);
            memory[pulse + 1] = memory[pulse];
            read_data[pulse + 1] = read_data[pulse];
            for (size_t m = 0; m < circuit.macros.size(); m++)
                macro_edge(circuit.macros[m], values, post[pulse], memory[pulse + 1][m], read_data[pulse + 1][m],
                           active[pulse], nullptr);
        }
    }

    void load_sources(vector<Value> &values, const vector<Value> &current, const vector<vector<Value>> &reads) {
        for (size_t f = 0; f < circuit.flops.size(); f++) values[circuit.flop_output[f]] = negate(current[f]);
        for (size_t m = 0; m < circuit.macros.size(); m++)
            for (int bit = 0; bit < circuit.macros[m].width; bit++) values[circuit.macros[m].data_out[bit]] = reads[m][bit];
    }

    // resetn low clears the flop at once, setn low sets it; returns whether a state changed
    bool apply_asynchronous(const vector<Value> &values, vector<Value> &current, const vector<std::pair<int, Value>> *pins) {
        bool changed = false;
        for (int f : circuit.asynchronous_flops) {
            int c = circuit.flops[f];
            Value reset = pin_value(c, 2, values, pins), set = pin_value(c, 3, values, pins);
            Value value = current[f];
            Word clear = reset.zero, unknown_clear = ~(reset.one | reset.zero);
            Word preset = set.zero, unknown_preset = ~(set.one | set.zero);
            value.one &= ~clear;
            value.zero |= clear;
            value.one &= ~unknown_clear;
            value.zero |= preset;
            value.zero ^= preset;
            value.one |= preset;
            value.zero &= ~unknown_preset;
            Word both = clear & preset;
            value.one &= ~both;
            value.zero &= ~both;
            if (value != current[f]) {
                current[f] = value;
                changed = true;
            }
        }
        return changed;
    }

    // an input pin's value, with a stuck pin in the faulty machine
    Value pin_value(int c, int pin, const vector<Value> &values, const vector<std::pair<int, Value>> *pins) const {
        if (pins)
            for (auto &[stuck, value] : *pins)
                if (stuck == pin) return value;
        return values[circuit.cells[c].inputs[pin]];
    }


    Value edge_of(int net, const vector<Value> &before, const vector<Value> &after) const {
        Value low = before[net], high = after[net];
        return {low.zero & high.one, low.one | high.zero};
    }

    Value next_state(int c, const vector<Value> &values, const vector<Value> &after, Value current,
                     const vector<std::pair<int, Value>> *pins) const {
        const Cell &cell = circuit.cells[c];
        Kind kind = circuit.types[cell.type].kind;
        Value edge;
        {
            Value low = pin_value(c, kind == SDFF ? 3 : 1, values, pins);
            Value high = low;
            int clock_pin = kind == SDFF ? 3 : 1;
            bool stuck = false;
            if (pins)
                for (auto &[pin, value] : *pins) stuck |= pin == clock_pin;
            if (!stuck) high = after[cell.inputs[clock_pin]];
            edge = {low.zero & high.one, low.one | high.zero};
        }
        Value data = pin_value(c, 0, values, pins);
        if (kind == SDFF) data = select(pin_value(c, 1, values, pins), pin_value(c, 2, values, pins), data);
        return select(edge, data, current);
    }

    // one sram at a capture pulse, lane by lane
    void macro_edge(const Macro &macro, const vector<Value> &values, const vector<Value> &after, vector<Memory> &lanes,
                    vector<Value> &reads, Word active_lanes, const vector<std::pair<int, Value>> *pins) const {
        int c = macro.cell;
        Value low = pin_value(c, macro.clock_pin, values, pins);
        Value high = after[macro.clock];
        if (pins)
            for (auto &[stuck, value] : *pins)
                if (stuck == macro.clock_pin) high = value;
        Value enable = pin_value(c, macro.enable_pin, values, pins);
        Value write = pin_value(c, macro.write_enable_pin, values, pins);
        Value address[8];
        for (int bit = 0; bit < 8; bit++) address[bit] = pin_value(c, macro.address_pin[bit], values, pins);
        vector<Value> data(macro.width);
        for (int bit = 0; bit < macro.width; bit++) data[bit] = pin_value(c, macro.data_pin[bit], values, pins);
        int words = (macro.width + 63) / 64;
        for (int lane = 0; lane < 64; lane++) {
            Word bit = Word(1) << lane;
            if (!(active_lanes & bit)) continue;
            bool edge = (low.zero & bit) && (high.one & bit);
            bool no_edge = (low.one & bit) || (high.zero & bit);
            if (no_edge) continue;
            Memory &content = lanes[lane];
            auto clear_read = [&]() {
                for (int b = 0; b < macro.width; b++) {
                    reads[b].one &= ~bit;
                    reads[b].zero &= ~bit;
                }
            };
            if (!edge) {
                content.unknown = true;
                content.entries.clear();
                clear_read();
                continue;
            }
            if (enable.zero & bit) {
                clear_read();
                continue;
            }
            bool known = (enable.one & bit) && ((write.one | write.zero) & bit);
            int where = 0;
            for (int b = 0; b < 8; b++) {
                known = known && ((address[b].one | address[b].zero) & bit);
                if (address[b].one & bit) where |= 1 << b;
            }
            if (!known) {
                content.unknown = true;
                content.entries.clear();
                clear_read();
                continue;
            }
            // read first
            const Entry *found = nullptr;
            if (!content.unknown)
                for (auto entry = content.entries.rbegin(); entry != content.entries.rend(); ++entry)
                    if (entry->address == where) { found = &*entry; break; }
            for (int b = 0; b < macro.width; b++) {
                reads[b].one &= ~bit;
                reads[b].zero &= ~bit;
                if (!found) continue;
                Word word_bit = Word(1) << (b % 64);
                if (found->one[b / 64] & word_bit) reads[b].one |= bit;
                if (found->zero[b / 64] & word_bit) reads[b].zero |= bit;
            }
            if ((write.one & bit) && !content.unknown) {
                Entry entry;
                entry.address = where;
                entry.one.assign(words, 0);
                entry.zero.assign(words, 0);
                for (int b = 0; b < macro.width; b++) {
                    if (data[b].one & bit) entry.one[b / 64] |= Word(1) << (b % 64);
                    if (data[b].zero & bit) entry.zero[b / 64] |= Word(1) << (b % 64);
                }
                content.entries.push_back(entry);
            }
        }
    }
};

// event-driven faulty machine of one thread
struct Faulty {
    Simulator &simulator;
    Circuit &circuit;
    vector<Value> values, after;
    vector<int> stamp, after_stamp;
    int generation = 0;
    vector<vector<int>> buckets;
    vector<int> queued;
    vector<int> touched_flops, touched_flop_stamp;
    vector<Value> flop_state;
    vector<char> flop_differs;
    vector<int> differing;
    vector<vector<std::pair<int, Value>>> stuck_pins;
    vector<int> stuck_cells;
    vector<int> forced_nets;
    vector<char> forced;
    vector<std::pair<int, int>> stuck_outputs;
    vector<vector<Memory>> macro_memory;
    vector<vector<Value>> macro_reads;
    vector<char> macro_faulty;
    vector<int> macro_stamp;
    int clock_stamp = -1;
    vector<Value> pins_frame, pins_after;

    Faulty(Simulator &simulator) : simulator(simulator), circuit(simulator.circuit) {
        size_t nets = circuit.net_names.size();
        values.resize(nets);
        after.resize(nets);
        pins_frame.resize(nets);
        pins_after.resize(nets);
        stamp.assign(nets, -1);
        after_stamp.assign(nets, -1);
        buckets.resize(circuit.levels + 1);
        queued.assign(circuit.cells.size(), -1);
        touched_flop_stamp.assign(circuit.flops.size(), -1);
        flop_state.resize(circuit.flops.size());
        flop_differs.assign(circuit.flops.size(), 0);
        stuck_pins.resize(circuit.cells.size());
        forced.assign(nets, 0);
        macro_memory.resize(circuit.macros.size());
        macro_reads.resize(circuit.macros.size());
        macro_faulty.assign(circuit.macros.size(), 0);
        macro_stamp.assign(circuit.macros.size(), -1);
    }

    void set_fault(const Fault &fault) {
        for (int c : stuck_cells) stuck_pins[c].clear();
        stuck_cells.clear();
        for (int net : forced_nets) forced[net] = 0;
        forced_nets.clear();
        stuck_outputs.clear();
        for (const Site &site : fault.sites) {
            if (site.net >= 0) {
                forced[site.net] = 1 + site.value;
                forced_nets.push_back(site.net);
            } else if (site.cell >= 0) {
                if (stuck_pins[site.cell].empty()) stuck_cells.push_back(site.cell);
                stuck_pins[site.cell].push_back({site.pin, constant(site.value)});
            } else {
                stuck_outputs.push_back({site.pin, site.value});
            }
        }
    }

    Value good(int pulse, int net) const { return simulator.frame[pulse][net]; }
    Value value(int pulse, int net) const { return stamp[net] == generation ? values[net] : good(pulse, net); }
    Value high(int pulse, int net) const {
        if (forced[net]) return constant(forced[net] - 1);
        return after_stamp[net] == generation ? after[net] : simulator.post[pulse][net];
    }

    void set(int pulse, int net, Value value) {
        if (stamp[net] == generation) {
            values[net] = value;
            return;
        }
        if (value == good(pulse, net)) return;
        values[net] = value;
        stamp[net] = generation;
        for (auto &[load, pin] : circuit.loads[net]) schedule(load);
    }

    void schedule(int c) {
        if (queued[c] == generation) return;
        queued[c] = generation;
        const Cell &cell = circuit.cells[c];
        if (cell.clock) clock_stamp = generation;
        if (circuit.combinational(c)) buckets[cell.level].push_back(c);
        else if (cell.flop >= 0) touch_flop(cell.flop);
        else if (cell.macro >= 0) macro_stamp[cell.macro] = generation;
    }

    void touch_flop(int f) {
        if (touched_flop_stamp[f] == generation) return;
        touched_flop_stamp[f] = generation;
        touched_flops.push_back(f);
    }

    // one block of patterns: the lanes where the fault shows; clock_reached where its frame reaches a
    // data pin of the clock network, where a clock edge could follow the state and nothing is credited
    Word run(int base, bool &clock_reached, bool observe_macro_inputs, vector<vector<string>> *strobes = nullptr,
             vector<string> *unloads = nullptr) {
        Word detected = 0;
        clock_reached = false;
        for (int f : differing) flop_differs[f] = 0;
        differing.clear();
        for (size_t m = 0; m < circuit.macros.size(); m++) macro_faulty[m] = 0;
        const int pulses = simulator.block_pulses;
        for (int pulse = 0; pulse < pulses; pulse++) {
            generation++;
            touched_flops.clear();
            Word active = simulator.active[pulse];

            // sources: forced nets, stuck pins, flops and srams that differ
            for (int net : forced_nets) {
                values[net] = constant(forced[net] - 1);
                stamp[net] = generation;
                for (auto &[load, pin] : circuit.loads[net]) schedule(load);
            }
            for (int c : stuck_cells) schedule(c);
            for (int f : differing) {
                int net = circuit.cells[circuit.flops[f]].outputs[0];
                if (!forced[net]) set(pulse, net, negate(flop_state[f]));
            }
            for (size_t m = 0; m < circuit.macros.size(); m++) {
                if (!macro_faulty[m]) continue;
                const Macro &macro = circuit.macros[m];
                for (int bit = 0; bit < macro.width; bit++)
                    if (!forced[macro.data_out[bit]]) set(pulse, macro.data_out[bit], macro_reads[m][bit]);
            }

            for (int level = 0; level <= circuit.levels; level++) {
                auto &bucket = buckets[level];
                for (size_t i = 0; i < bucket.size(); i++) evaluate(pulse, bucket[i]);
                bucket.clear();
            }
            for (int net : circuit.clock_data_nets)
                if (stamp[net] == generation) clock_reached = true;

            // strobes
            for (size_t o = 0; o < circuit.outputs.size(); o++) {
                int net = circuit.outputs[o].first;
                Value shown = value(pulse, net);
                for (auto &[output, stuck] : stuck_outputs)
                    if (output == (int)o) shown = constant(stuck);
                if (strobes)
                    for (int lane = 0; lane < 64 && base + lane < (int)simulator.patterns.size(); lane++)
                        if (pulse < simulator.patterns[base + lane].pulses)
                            (*strobes)[lane][pulse][o] = (shown.one >> lane & 1) ? '1' : (shown.zero >> lane & 1) ? '0' : 'X';
                detected |= differ(shown, good(pulse, net)) & simulator.strobe_observed[pulse][o] & active;
            }
            if (observe_macro_inputs)
                for (auto &macro : circuit.macros) {
                    vector<int> nets(macro.address, macro.address + 8);
                    nets.push_back(macro.write_enable);
                    nets.push_back(macro.enable);
                    nets.insert(nets.end(), macro.data_in.begin(), macro.data_in.end());
                    for (int net : nets)
                        if (stamp[net] == generation) detected |= differ(values[net], good(pulse, net)) & active;
                    for (auto &[pin, stuck] : stuck_pins[macro.cell])
                        if (pin != macro.clock_pin) detected |= differ(stuck, good(pulse, circuit.cells[macro.cell].inputs[pin])) & active;
                }

            // the clock network with clk high, where the fault reaches it
            if (clock_stamp == generation || forced[circuit.clock_net]) clock_pass(pulse);

            // next states
            for (int f : differing) touch_flop(f);
            for (int f : touched_flops) {
                int c = circuit.flops[f];
                Value current = flop_differs[f] ? flop_state[f] : simulator.state[pulse][f];
                Value next = masked(next_state(pulse, c, current), active, current);
                if (next != simulator.state[pulse + 1][f]) {
                    flop_state[f] = next;
                    flop_differs[f] = 1;
                } else {
                    flop_differs[f] = 0;
                }
            }
            differing.clear();
            for (int f : touched_flops)
                if (flop_differs[f]) differing.push_back(f);

            // srams
            for (size_t m = 0; m < circuit.macros.size(); m++) {
                const Macro &macro = circuit.macros[m];
                bool reached = macro_stamp[m] == generation || !stuck_pins[macro.cell].empty()
                               || after_stamp[macro.clock] == generation || forced[macro.clock];
                if (!reached && !macro_faulty[m]) continue;
                if (!macro_faulty[m]) {
                    macro_memory[m] = simulator.memory[pulse][m];
                    macro_reads[m] = simulator.read_data[pulse][m];
                    macro_faulty[m] = 1;
                }
                for (int net : circuit.cells[macro.cell].inputs) pins_frame[net] = value(pulse, net);
                pins_after[macro.clock] = high(pulse, macro.clock);
                simulator.macro_edge(macro, pins_frame, pins_after, macro_memory[m], macro_reads[m], active,
                                     stuck_pins[macro.cell].empty() ? nullptr : &stuck_pins[macro.cell]);
            }
        }

        // unload
        for (int f : differing) {
            if (f >= (int)circuit.scan_cells.size()) continue;
            detected |= differ(flop_state[f], simulator.state[pulses][f]) & simulator.unload_observed[f];
        }
        if (unloads)
            for (int lane = 0; lane < 64 && base + lane < (int)simulator.patterns.size(); lane++)
                for (size_t f = 0; f < circuit.scan_cells.size(); f++) {
                    Value shown = flop_differs[f] ? flop_state[f] : simulator.state[pulses][f];
                    (*unloads)[lane][f] = (shown.one >> lane & 1) ? '1' : (shown.zero >> lane & 1) ? '0' : 'X';
                }
        return detected;
    }

    void clock_pass(int pulse) {
        for (int c : circuit.clock_order) {
            const Cell &cell = circuit.cells[c];
            const Type &type = circuit.types[cell.type];
            bool any = !stuck_pins[c].empty();
            for (int net : cell.inputs) any |= after_stamp[net] == generation || stamp[net] == generation || forced[net];
            if (!any) continue;
            Value inputs[16];
            for (size_t pin = 0; pin < cell.inputs.size(); pin++) {
                int net = cell.inputs[pin];
                bool clock = net == circuit.clock_net || (circuit.driver[net] >= 0 && circuit.cells[circuit.driver[net]].clock);
                inputs[pin] = clock ? high(pulse, net) : value(pulse, net);
            }
            for (auto &[pin, stuck] : stuck_pins[c]) inputs[pin] = stuck;
            for (size_t output = 0; output < cell.outputs.size(); output++) {
                int net = cell.outputs[output];
                Value result = forced[net] ? constant(forced[net] - 1) : ::evaluate(type, output, inputs);
                if (result == simulator.post[pulse][net] && after_stamp[net] != generation) continue;
                after[net] = result;
                after_stamp[net] = generation;
                for (auto &[load, pin] : circuit.loads[net]) {
                    const Cell &target = circuit.cells[load];
                    if (target.flop >= 0) touch_flop(target.flop);
                    else if (target.macro >= 0) macro_stamp[target.macro] = generation;
                }
            }
        }
    }

    void evaluate(int pulse, int c) {
        const Cell &cell = circuit.cells[c];
        const Type &type = circuit.types[cell.type];
        Value inputs[16];
        for (size_t pin = 0; pin < cell.inputs.size(); pin++) inputs[pin] = value(pulse, cell.inputs[pin]);
        for (auto &[pin, stuck] : stuck_pins[c]) inputs[pin] = stuck;
        for (size_t output = 0; output < cell.outputs.size(); output++) {
            int net = cell.outputs[output];
            if (forced[net]) continue;
            set(pulse, net, ::evaluate(type, output, inputs));
        }
    }

    Value next_state(int pulse, int c, Value current) {
        const Cell &cell = circuit.cells[c];
        Kind kind = circuit.types[cell.type].kind;
        int clock_pin = kind == SDFF ? 3 : 1;
        Value pins[4];
        for (size_t pin = 0; pin < cell.inputs.size() && pin < 4; pin++) pins[pin] = value(pulse, cell.inputs[pin]);
        Value rise = high(pulse, cell.inputs[clock_pin]);
        for (auto &[pin, stuck] : stuck_pins[c]) {
            pins[pin] = stuck;
            if (pin == clock_pin) rise = stuck;
        }
        Value edge = {pins[clock_pin].zero & rise.one, pins[clock_pin].one | rise.zero};
        Value data = pins[0];
        if (kind == SDFF) data = select(pins[1], pins[2], data);
        return select(edge, data, current);
    }
};

// chain test: shift mode from every flop unknown, on lane 0
struct Flush {
    Simulator &simulator;
    Circuit &circuit;
    int cycles = 0, longest = 0;
    vector<string> stream_in, expected;
    vector<int> out_nets;
    vector<Word> one, zero;
    size_t stride = 0;
    vector<vector<Value>> flop_trace, high_trace;
    vector<char> data_inside, clocked;
    std::unordered_map<int, int> high_index;
    vector<vector<int>> chain_of_input;

    Flush(Simulator &simulator) : simulator(simulator), circuit(simulator.circuit) {}

    vector<vector<Value>> empty_reads() const {
        vector<vector<Value>> reads(circuit.macros.size());
        for (size_t m = 0; m < circuit.macros.size(); m++) reads[m].assign(circuit.macros[m].width, Value{});
        return reads;
    }

    void shift_inputs(vector<Value> &values, int t) {
        for (size_t i = 0; i < simulator.pattern_inputs.size(); i++) {
            const string &name = simulator.pattern_inputs[i];
            values[simulator.pattern_input_nets[i]] = constant(name == "rst_n" || name == "cfg_rst_n");
        }
        values[simulator.test_mode_net] = constant(1);
        values[simulator.scan_en_net] = constant(1);
        values[circuit.clock_net] = constant(0);
        for (int net : simulator.scan_in_nets) values[net] = constant(0);
        for (size_t k = 0; k < circuit.chain_in.size(); k++)
            values[circuit.port_net[circuit.chain_in[k]]] = constant(stream_in[k][t] == '1');
    }

    void prepare() {
        for (auto &chain : circuit.chains) longest = std::max<int>(longest, chain.size());
        if (simulator.have_mask && !simulator.mask.flush_in.empty()) {
            stream_in = simulator.mask.flush_in;
            if (stream_in.size() != circuit.chains.size()) fail("flush streams do not match the chains");
            cycles = stream_in[0].size();
        } else {
            // twice the longest chain, so that a flop that shifts its D under a stuck enable has a known D
            cycles = 2 * longest + 16;
            stream_in.assign(circuit.chains.size(), string(cycles, '0'));
            for (size_t k = 0; k < circuit.chains.size(); k++)
                for (int t = 0; t < cycles; t++) stream_in[k][t] = ((t + k) / 2) % 2 ? '1' : '0';
        }
        for (auto &name : circuit.chain_out) out_nets.push_back(circuit.port_of_output(name));
        size_t nets = circuit.net_names.size();
        int words = (cycles + 63) / 64;
        stride = nets;
        one.assign(words * nets, 0);
        zero.assign(words * nets, 0);
        data_inside.assign(circuit.flops.size(), 1);
        clocked.assign(circuit.flops.size(), 0);
        for (size_t f = 0; f < circuit.flops.size(); f++) {
            const Cell &cell = circuit.cells[circuit.flops[f]];
            Kind kind = circuit.types[cell.type].kind;
            int net = cell.inputs[0];
            if (kind == SDFF && circuit.driver[net] >= 0 && circuit.combinational(circuit.driver[net])
                && !circuit.cells[circuit.driver[net]].shift_relevant)
                data_inside[f] = 0;
            int clock_net = cell.inputs[kind == SDFF ? 3 : 1];
            clocked[f] = clock_net == circuit.clock_net || (circuit.driver[clock_net] >= 0 && circuit.cells[circuit.driver[clock_net]].clock);
        }
        vector<int> clock_nets{circuit.clock_net};
        for (int c : circuit.clock_order)
            for (int net : circuit.cells[c].outputs) clock_nets.push_back(net);
        for (size_t i = 0; i < clock_nets.size(); i++) high_index[clock_nets[i]] = i;

        vector<Value> values(nets), post(nets);
        vector<Value> current(circuit.flops.size(), Value{});
        vector<vector<Value>> reads = empty_reads();
        expected.assign(circuit.chains.size(), string(cycles, 'X'));
        flop_trace.assign(cycles + 1, {});
        high_trace.assign(cycles, {});
        for (int t = 0; t < cycles; t++) {
            shift_inputs(values, t);
            simulator.load_sources(values, current, reads);
            evaluate_sequence(circuit, circuit.whole, values.data());
            if (simulator.apply_asynchronous(values, current, nullptr)) {
                simulator.load_sources(values, current, reads);
                evaluate_sequence(circuit, circuit.whole, values.data());
            }
            flop_trace[t] = current;
            Word *one_word = &one[(t / 64) * stride], *zero_word = &zero[(t / 64) * stride];
            for (size_t net = 0; net < nets; net++) {
                one_word[net] |= (values[net].one & 1) << (t % 64);
                zero_word[net] |= (values[net].zero & 1) << (t % 64);
            }
            for (size_t k = 0; k < out_nets.size(); k++) {
                Value out = values[out_nets[k]];
                expected[k][t] = (out.one & 1) ? '1' : (out.zero & 1) ? '0' : 'X';
            }
            post = values;
            post[circuit.clock_net] = constant(1);
            evaluate_sequence(circuit, circuit.clock_region, post.data());
            high_trace[t].resize(clock_nets.size());
            for (size_t i = 0; i < clock_nets.size(); i++) high_trace[t][i] = post[clock_nets[i]];
            for (size_t f = 0; f < circuit.flops.size(); f++)
                current[f] = simulator.next_state(circuit.flops[f], values, post, current[f], nullptr);
        }
        flop_trace[cycles] = current;
        if (simulator.have_mask && !simulator.mask.flush_out.empty()) {
            if (simulator.mask.flush_out.size() != expected.size()) fail("flush expected data does not match the chains");
            for (size_t k = 0; k < expected.size(); k++)
                for (int t = 0; t < cycles; t++) {
                    char given = simulator.mask.flush_out[k][t];
                    if (given != 'X' && given != expected[k][t])
                        fail("the file's flush expects " + string(1, given) + " on chain " + std::to_string(k) + " at cycle "
                             + std::to_string(t) + " where the fault-free machine gives " + string(1, expected[k][t]));
                }
        }
    }

    Value good(int net, int t) const {
        size_t at = (t / 64) * stride + net;
        int shift = t % 64;
        return {Word(0) - ((one[at] >> shift) & 1), Word(0) - ((zero[at] >> shift) & 1)};
    }
    Value good_high(int net, int t) const {
        auto found = high_index.find(net);
        return found == high_index.end() ? good(net, t) : high_trace[t][found->second];
    }
    bool observed(size_t k, int t) const {
        return !simulator.have_mask || simulator.mask.flush_out.empty() || simulator.mask.flush_out[k][t] != 'X';
    }

    // the faulty flush of up to 64 faults, one a lane, over the region that can reach the shift;
    // sets the first cycle that shows each, or -1; responses, where given, are lane 0's scan outputs
    void run(const vector<const Fault *> &group, vector<int> &shown, bool full, vector<string> *responses = nullptr) {
        size_t nets = circuit.net_names.size();
        int lanes = group.size();
        Word used = lanes == 64 ? ALL : ((Word(1) << lanes) - 1);
        vector<Value> values(nets);
        vector<Word> force_one(nets, 0), force_zero(nets, 0);
        vector<char> forced(nets, 0);
        std::unordered_map<int, vector<std::tuple<int, Word, Word>>> stuck;
        vector<char> has_stuck(circuit.cells.size(), 0);
        vector<std::tuple<int, Word, Word>> stuck_outputs;
        for (int lane = 0; lane < lanes; lane++)
            for (const Site &site : group[lane]->sites) {
                Word bit = Word(1) << lane;
                if (site.net >= 0) {
                    (site.value ? force_one : force_zero)[site.net] |= bit;
                    forced[site.net] = 1;
                } else if (site.cell >= 0) {
                    stuck[site.cell].push_back({site.pin, site.value ? bit : 0, site.value ? 0 : bit});
                    has_stuck[site.cell] = 1;
                } else {
                    stuck_outputs.push_back({site.pin, site.value ? bit : 0, site.value ? 0 : bit});
                }
            }
        auto force = [&](int net, Value v) {
            if (!forced[net]) return v;
            Word both = force_one[net] | force_zero[net];
            return Value{(v.one & ~both) | force_one[net], (v.zero & ~both) | force_zero[net]};
        };
        shown.assign(lanes, -1);
        Word found = 0, leaked = 0;
        if (responses) *responses = expected;
        vector<Value> state(circuit.flops.size(), Value{});
        vector<Value> high(nets);
        // a fault outside the enables shows once the stream has passed the chain, or never
        int limit = full || responses ? cycles : std::min(cycles, longest + 16);
        for (int t = 0; t < limit && (found != used || responses); t++) {
            // sources
            for (auto &[net, name] : circuit.inputs) values[net] = force(net, good(net, t));
            for (size_t f = 0; f < circuit.flops.size(); f++) {
                int net = circuit.cells[circuit.flops[f]].outputs[0];
                values[net] = force(net, negate(state[f]));
            }
            for (auto &macro : circuit.macros)
                for (int net : macro.data_out) values[net] = force(net, Value{});

            // the region, clk low
            const Circuit::Sequence &sequence = full ? circuit.whole : circuit.shift_region;
            for (size_t i = 0; i < sequence.cell.size(); i++) {
                int c = sequence.cell[i];
                Value inputs[16];
                int first = sequence.input_start[i], last = sequence.input_start[i + 1];
                for (int k = first; k < last; k++) inputs[k - first] = values[sequence.inputs[k]];
                if (has_stuck[c])
                    for (auto &[pin, one, zero] : stuck[c])
                        inputs[pin] = Value{(inputs[pin].one & ~(one | zero)) | one, (inputs[pin].zero & ~(one | zero)) | zero};
                for (int k = sequence.output_start[i]; k < sequence.output_start[i + 1]; k++) {
                    Value result = sequence_output(circuit, sequence, i, k, inputs);
                    int net = sequence.outputs[k];
                    values[net] = forced[net] ? force(net, result) : result;
                }
            }
            if (!full)
                for (int net : circuit.boundary_nets) {
                    Value g = good(net, t), v = values[net];
                    leaked |= (v.one ^ g.one) | (v.zero ^ g.zero);
                }
            for (size_t k = 0; k < out_nets.size(); k++) {
                Value out = values[out_nets[k]];
                int port = circuit.output_index[circuit.chain_out[k]];
                for (auto &[output, one, zero] : stuck_outputs)
                    if (output == port) out = Value{(out.one & ~(one | zero)) | one, (out.zero & ~(one | zero)) | zero};
                if (responses) (*responses)[k][t] = (out.one & 1) ? '1' : (out.zero & 1) ? '0' : 'X';
                if (!observed(k, t)) continue;
                Word shows = differ(out, good(out_nets[k], t)) & used & ~found;
                for (int lane = 0; lane < lanes; lane++)
                    if (shows >> lane & 1) shown[lane] = t;
                found |= shows;
            }

            // the clock network with clk high
            high[circuit.clock_net] = force(circuit.clock_net, constant(1));
            for (int c : circuit.clock_order) {
                const Cell &cell = circuit.cells[c];
                const Type &type = circuit.types[cell.type];
                Value inputs[16];
                for (size_t pin = 0; pin < cell.inputs.size(); pin++) {
                    int net = cell.inputs[pin];
                    bool clock = net == circuit.clock_net || (circuit.driver[net] >= 0 && circuit.cells[circuit.driver[net]].clock);
                    inputs[pin] = clock ? high[net] : values[net];
                }
                if (has_stuck[c])
                    for (auto &[pin, one, zero] : stuck[c])
                        inputs[pin] = Value{(inputs[pin].one & ~(one | zero)) | one, (inputs[pin].zero & ~(one | zero)) | zero};
                for (size_t output = 0; output < cell.outputs.size(); output++)
                    high[cell.outputs[output]] = force(cell.outputs[output], ::evaluate(type, output, inputs));
            }

            // next states; a scan flop's D outside the region is the fault-free value until a lane leaks
            for (size_t f = 0; f < circuit.flops.size(); f++) {
                int c = circuit.flops[f];
                const Cell &cell = circuit.cells[c];
                Kind kind = circuit.types[cell.type].kind;
                int clock_pin = kind == SDFF ? 3 : 1;
                Value pins[4];
                for (size_t pin = 0; pin < cell.inputs.size() && pin < 4; pin++) pins[pin] = values[cell.inputs[pin]];
                if (!full && !data_inside[f]) {
                    Value g = good(cell.inputs[0], t);
                    pins[0] = Value{g.one & ~leaked, g.zero & ~leaked};
                }
                int clock_net = cell.inputs[clock_pin];
                Value up = clocked[f] ? high[clock_net] : pins[clock_pin];
                if (has_stuck[c])
                for (auto &[pin, one, zero] : stuck[c]) {
                    pins[pin] = Value{(pins[pin].one & ~(one | zero)) | one, (pins[pin].zero & ~(one | zero)) | zero};
                    if (pin == clock_pin) up = Value{(up.one & ~(one | zero)) | one, (up.zero & ~(one | zero)) | zero};
                }
                Value edge = {pins[clock_pin].zero & up.one, pins[clock_pin].one | up.zero};
                Value data = pins[0];
                if (kind == SDFF) data = select(pins[1], pins[2], data);
                Value next = select(edge, data, state[f]);
                if (kind == DFFASR) {
                    Value reset = pins[2];
                    Word unknown = ~(reset.one | reset.zero);
                    next.one &= ~(reset.zero | unknown);
                    next.zero |= reset.zero;
                }
                state[f] = next;
            }
        }
    }
};

static vector<Fault> read_faults(const string &path, Circuit &circuit, long &uncollapsed) {
    std::ifstream file(path);
    if (!file) fail("cannot read " + path);
    vector<Fault> faults;
    string line;
    while (std::getline(file, line)) {
        vector<string> words = split(line);
        if (words.empty()) continue;
        if (words[0] == "sites") {
            uncollapsed = std::stol(words[1]);
            continue;
        }
        if (words[0] != "fault" || words.size() != 6) fail(path + ": cannot read " + line.substr(0, 60));
        Fault fault;
        fault.id = std::stoi(words[1]);
        if (fault.id != (int)faults.size()) fail(path + ": fault ids out of order");
        fault.site_name = words[2];
        Site site;
        site.value = std::stoi(words[3]);
        fault.group = words[4];
        fault.members = std::stoi(words[5]);
        size_t slash = words[2].rfind('/');
        if (slash != string::npos) {
            string instance = words[2].substr(0, slash), pin = words[2].substr(slash + 1);
            auto found = circuit.cell_index.find(instance);
            if (found == circuit.cell_index.end()) fail(path + ": no cell " + instance);
            int index = circuit.pin_index(found->second, pin);
            if (index == -1) fail(path + ": no pin " + words[2]);
            if (index >= 0) {
                site.cell = found->second;
                site.pin = index;
            } else {
                site.net = circuit.cells[found->second].outputs[-2 - index];
            }
        } else if (circuit.input_index.count(words[2])) {
            site.net = circuit.port_net[words[2]];
        } else if (circuit.output_index.count(words[2])) {
            site.pin = circuit.output_index[words[2]];
        } else {
            fail(path + ": no port " + words[2]);
        }
        fault.sites.push_back(site);
        faults.push_back(fault);
    }
    return faults;
}

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        string argument = argv[i];
        auto next = [&]() {
            if (i + 1 >= argc) fail("option " + argument + " needs a value");
            return string(argv[++i]);
        };
        if (argument == "--circuit") options.circuit_dir = next();
        else if (argument == "--patterns") options.patterns = next();
        else if (argument == "--out") options.out = next();
        else if (argument == "--faults") options.faults = next();
        else if (argument == "--mask") options.mask = next();
        else if (argument == "--threads") options.threads = std::stoi(next());
        else if (argument == "--keep") options.keep = true;
        else if (argument == "--flush") options.flush = true;
        else if (argument == "--flush-faults") options.flush = options.flush_faults = true;
        else if (argument == "--plant") options.plant = next();
        else if (argument == "--targets") options.targets = next();
        else if (argument == "--break-cell") options.break_cell = next();
        else if (argument == "--observe-macro-inputs") options.observe_macro_inputs = true;
        else fail("unknown option " + argument);
    }
    if (options.circuit_dir.empty() || options.patterns.empty() || options.out.empty())
        fail("usage: faultsim --circuit DIR --patterns FILE --out DIR [--faults FILE] [--mask FILE] [--threads N] "
             "[--keep] [--flush] [--flush-faults] [--plant IDS] [--targets FILE] [--break-cell MASTER] [--observe-macro-inputs]");
    auto start = std::chrono::steady_clock::now();
    auto seconds = [&]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    };

    Circuit circuit;
    circuit.read(options.circuit_dir + "/circuit.txt");
    Simulator simulator(circuit, options);
    simulator.setup();
    simulator.read_patterns(options.patterns);
    if (!options.mask.empty()) simulator.read_mask(options.mask);
    string faults_path = options.faults.empty() ? options.circuit_dir + "/faults.txt" : options.faults;
    long uncollapsed = 0;
    vector<Fault> faults = read_faults(faults_path, circuit, uncollapsed);
    std::printf("circuit: %zu cells, %zu nets, %zu flops (%zu on chains), %zu srams, %d levels, %zu clock cells, "
                "%zu cells that reach the shift\n",
                circuit.cells.size(), circuit.net_names.size(), circuit.flops.size(), circuit.scan_cells.size(),
                circuit.macros.size(), circuit.levels, circuit.clock_order.size(), circuit.shift_order.size());
    std::printf("patterns: %zu, faults: %zu (%ld uncollapsed), read in %.1f s\n", simulator.patterns.size(), faults.size(),
                uncollapsed, seconds());

    // targets: every fault, or the planted ones
    vector<int> targets;
    Fault planted;
    bool plant = !options.plant.empty();
    if (plant) {
        std::stringstream list(options.plant);
        string item;
        planted.id = -1;
        planted.site_name = "planted";
        planted.group = "planted";
        while (std::getline(list, item, ',')) {
            int id = std::stoi(item);
            if (id < 0 || id >= (int)faults.size()) fail("no fault " + item);
            targets.push_back(id);
            planted.sites.push_back(faults[id].sites[0]);
        }
    } else if (!options.targets.empty()) {
        std::ifstream list(options.targets);
        if (!list) fail("cannot read " + options.targets);
        int id;
        while (list >> id) {
            if (id < 0 || id >= (int)faults.size()) fail("no fault " + std::to_string(id));
            targets.push_back(id);
        }
    } else {
        for (size_t f = 0; f < faults.size(); f++) targets.push_back(f);
    }

    // flush
    Flush flush(simulator);
    if (options.flush || plant) flush.prepare();
    std::printf("flush: %d cycles, fault-free run at %.1f s\n", flush.cycles, seconds());

    vector<int> first(faults.size(), -1);
    vector<int> flush_cycle(faults.size(), -1);
    vector<char> unsure(faults.size(), 0);
    int patterns = simulator.patterns.size();
    vector<vector<string>> good_strobes(patterns);
    vector<string> good_unloads(patterns);
    vector<vector<string>> planted_strobes(patterns);
    vector<string> planted_unloads(patterns);
    std::mutex lock;
    int threads = std::max(1, options.threads);
    vector<Faulty *> workers;
    for (int t = 0; t < threads; t++) workers.push_back(new Faulty(simulator));

    for (int base = 0; base < patterns; base += 64) {
        simulator.simulate_block(base);
        int lanes = std::min(64, patterns - base);
        for (int lane = 0; lane < lanes; lane++) {
            int p = base + lane;
            good_strobes[p].assign(simulator.patterns[p].pulses, string(circuit.outputs.size(), 'X'));
            for (int pulse = 0; pulse < simulator.patterns[p].pulses; pulse++)
                for (size_t o = 0; o < circuit.outputs.size(); o++) {
                    Value v = simulator.frame[pulse][circuit.outputs[o].first];
                    good_strobes[p][pulse][o] = (v.one >> lane & 1) ? '1' : (v.zero >> lane & 1) ? '0' : 'X';
                }
            good_unloads[p].assign(circuit.scan_cells.size(), 'X');
            for (size_t f = 0; f < circuit.scan_cells.size(); f++) {
                Value v = simulator.state[simulator.block_pulses][f];
                good_unloads[p][f] = (v.one >> lane & 1) ? '1' : (v.zero >> lane & 1) ? '0' : 'X';
            }
            if (simulator.have_mask) {
                for (int pulse = 0; pulse < simulator.patterns[p].pulses; pulse++)
                    for (size_t o = 0; o < circuit.outputs.size(); o++) {
                        char given = simulator.mask.strobes[p][pulse][o];
                        if (given != 'X' && given != good_strobes[p][pulse][o])
                            fail("pattern " + std::to_string(p) + " expects " + string(1, given) + " at output "
                                 + circuit.outputs[o].second + " where the fault-free machine gives " + good_strobes[p][pulse][o]);
                    }
                for (size_t f = 0; f < circuit.scan_cells.size(); f++) {
                    char given = simulator.mask.unloads[p][f];
                    if (given != 'X' && given != good_unloads[p][f])
                        fail("pattern " + std::to_string(p) + " expects " + string(1, given) + " at scan cell "
                             + circuit.cells[circuit.scan_cells[f]].name + " where the fault-free machine gives " + good_unloads[p][f]);
                }
            }
        }
        if (plant) {
            vector<vector<string>> strobes(64);
            vector<string> unloads(64, string(circuit.scan_cells.size(), 'X'));
            for (int lane = 0; lane < lanes; lane++) strobes[lane] = good_strobes[base + lane];
            bool reached;
            workers[0]->set_fault(planted);
            workers[0]->run(base, reached, options.observe_macro_inputs, &strobes, &unloads);
            for (int lane = 0; lane < lanes; lane++) {
                planted_strobes[base + lane] = strobes[lane];
                planted_unloads[base + lane] = unloads[lane];
            }
        }

        // capture faults of this block, split over the threads
        vector<int> pending;
        for (int id : targets)
            if (first[id] < 0 && faults[id].group == "capture") pending.push_back(id);
        std::atomic<size_t> cursor{0};
        vector<std::thread> pool;
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&, t]() {
                Faulty &worker = *workers[t];
                while (true) {
                    size_t index = cursor++;
                    if (index >= pending.size()) break;
                    int id = pending[index];
                    worker.set_fault(faults[id]);
                    bool reached = false;
                    Word lanes_shown = worker.run(base, reached, options.observe_macro_inputs);
                    if (reached) {
                        unsure[id] = 1;
                        continue;
                    }
                    if (lanes_shown) first[id] = base + __builtin_ctzll(lanes_shown);
                }
            });
        for (auto &thread : pool) thread.join();
        int done = 0;
        for (int id : targets) done += first[id] >= 0;
        std::printf("patterns %d to %d: %d of %zu faults detected, %.1f s\n", base, base + lanes - 1, done, targets.size(), seconds());
        std::fflush(stdout);
    }

    // chain test for the faults that can alter the shift
    vector<string> planted_flush;
    if (options.flush_faults || plant) {
        // faults that reach a scan enable run on the whole circuit, since a flop may then shift its D
        vector<char> enable_cone(circuit.net_names.size(), 0);
        for (int c : circuit.scan_cells) enable_cone[circuit.cells[c].inputs[1]] = 1;
        for (auto position = circuit.order.rbegin(); position != circuit.order.rend(); ++position) {
            bool reaches = false;
            for (int net : circuit.cells[*position].outputs) reaches |= enable_cone[net];
            if (reaches)
                for (int net : circuit.cells[*position].inputs) enable_cone[net] = 1;
        }
        auto whole = [&](const Fault &fault) {
            for (const Site &site : fault.sites) {
                if (site.net >= 0 && enable_cone[site.net]) return true;
                if (site.cell >= 0) {
                    const Cell &cell = circuit.cells[site.cell];
                    if (enable_cone[cell.inputs[site.pin]] && (circuit.combinational(site.cell) || circuit.types[cell.type].kind == SDFF))
                        return true;
                }
            }
            return false;
        };
        vector<vector<int>> groups;
        for (int kind = 0; kind < 2; kind++) {
            vector<int> members;
            for (int id : targets)
                if (faults[id].group == "shift" && whole(faults[id]) == (kind == 1)) members.push_back(id);
            for (size_t i = 0; i < members.size(); i += 64)
                groups.push_back(vector<int>(members.begin() + i, members.begin() + std::min(members.size(), i + 64)));
        }
        vector<int> pending;
        for (auto &group : groups) pending.insert(pending.end(), group.begin(), group.end());
        std::atomic<size_t> cursor{0};
        vector<std::thread> pool;
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&]() {
                while (true) {
                    size_t index = cursor++;
                    if (index >= groups.size()) break;
                    vector<const Fault *> group;
                    bool full = false;
                    for (int id : groups[index]) {
                        group.push_back(&faults[id]);
                        full |= whole(faults[id]);
                    }
                    vector<int> shown;
                    flush.run(group, shown, full);
                    for (size_t i = 0; i < group.size(); i++) flush_cycle[groups[index][i]] = shown[i];
                }
            });
        for (auto &thread : pool) thread.join();
        if (plant) {
            vector<int> shown;
            flush.run({&planted}, shown, true, &planted_flush);
        }
        int shown = 0;
        for (int id : pending) shown += flush_cycle[id] >= 0;
        std::printf("flush: %d of %zu shift faults detected, %.1f s\n", shown, pending.size(), seconds());
    }

    // outputs
    string out = options.out;
    std::system(("mkdir -p '" + out + "'").c_str());
    auto header = [&](std::ofstream &file) {
        file << "inputs";
        for (auto &name : simulator.pattern_inputs) file << ' ' << name;
        file << "\noutputs";
        for (auto &[net, name] : circuit.outputs) file << ' ' << name;
        file << "\ncells " << circuit.scan_cells.size() << '\n';
    };
    auto write_responses = [&](const string &path, const vector<vector<string>> &strobes, const vector<string> &unloads,
                               const vector<string> *flush_out, const vector<int> &which) {
        std::ofstream file(path);
        header(file);
        if (flush_out) {
            file << "flush " << flush.cycles << ' ' << circuit.chains.size() << '\n';
            for (size_t k = 0; k < circuit.chains.size(); k++) file << "flushin " << k << ' ' << flush.stream_in[k] << '\n';
            for (size_t k = 0; k < circuit.chains.size(); k++) file << "flushout " << k << ' ' << (*flush_out)[k] << '\n';
        }
        for (size_t i = 0; i < which.size(); i++) {
            int p = which[i];
            file << "pattern " << i << ' ' << simulator.patterns[p].pulses << '\n';
            for (size_t pulse = 0; pulse < strobes[p].size(); pulse++) file << "strobe " << pulse << ' ' << strobes[p][pulse] << '\n';
            file << "unload " << unloads[p] << '\n';
        }
    };
    vector<int> every(patterns);
    for (int p = 0; p < patterns; p++) every[p] = p;
    bool with_flush = options.flush || plant;
    write_responses(out + "/responses.txt", good_strobes, good_unloads, with_flush ? &flush.expected : nullptr, every);
    if (plant) write_responses(out + "/planted_responses.txt", planted_strobes, planted_unloads, &planted_flush, every);

    {
        std::ofstream file(out + "/detected.txt");
        for (int id : targets) {
            if (first[id] >= 0) file << "detected " << id << ' ' << first[id] << '\n';
            else if (flush_cycle[id] >= 0) file << "detected " << id << " flush " << flush_cycle[id] << '\n';
            else if (unsure[id]) file << "clock " << id << '\n';
        }
    }
    if (options.keep) {
        vector<char> needed(patterns, 0);
        for (int id : targets)
            if (first[id] >= 0) needed[first[id]] = 1;
        vector<int> kept;
        for (int p = 0; p < patterns; p++)
            if (needed[p]) kept.push_back(p);
        std::ofstream file(out + "/kept.txt");
        header(file);
        for (size_t i = 0; i < kept.size(); i++) {
            const Pattern &pattern = simulator.patterns[kept[i]];
            file << "pattern " << i << ' ' << pattern.pulses << "\nload " << pattern.load << "\napply " << pattern.apply << '\n';
        }
        write_responses(out + "/kept_responses.txt", good_strobes, good_unloads, with_flush ? &flush.expected : nullptr, kept);
        std::printf("kept %zu of %d patterns\n", kept.size(), patterns);
    }

    std::map<string, std::pair<long, long>> groups;
    long capture_found = 0, flush_found = 0, unsure_count = 0;
    for (int id : targets) {
        auto &entry = groups[faults[id].group];
        entry.first++;
        if (first[id] >= 0) { entry.second++; capture_found++; }
        else if (flush_cycle[id] >= 0) { entry.second++; flush_found++; }
        unsure_count += unsure[id] && first[id] < 0;
    }
    std::ofstream summary(out + "/summary.txt");
    summary << "patterns " << patterns << "\nfaults " << targets.size() << "\ndetected_capture " << capture_found
            << "\ndetected_flush " << flush_found << "\nclock_reached " << unsure_count << '\n';
    for (auto &[group, counts] : groups) summary << "group " << group << ' ' << counts.first << ' ' << counts.second << '\n';
    summary << "seconds " << seconds() << '\n';
    std::printf("detected: %ld by the capture patterns, %ld by the flush, %ld reached a clock data pin; %.1f s\n",
                capture_found, flush_found, unsure_count, seconds());
    for (auto *worker : workers) delete worker;
    return 0;
}
