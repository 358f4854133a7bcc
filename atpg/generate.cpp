#include <algorithm>
#include <atomic>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <thread>
#include <unordered_map>

#include <z3++.h>

#include "generate_circuit.h"
#include "generate_frame.h"
#include "generate_run.h"

namespace {

enum Answer { answer_found, answer_none, answer_limit, answer_skipped };

struct Outcome {
    Answer answer = answer_limit;
    long ms = 0;
    std::string load, apply, evidence, note, trace;
};

const char *usage =
    "usage: generate generate --circuit DIR --targets IDS --out PATTERNS [--seed S] [--per-fault-ms M]\n"
    "                         [--total-s T] [--threads N] [--status FILE]\n"
    "       generate prove --circuit DIR --targets IDS --out FILE [--per-fault-ms M] [--total-s T]\n"
    "                      [--threads N] [--evidence FILE]\n"
    "       generate sram --circuit DIR --out PATTERNS --count N [--seed S] [--pulses 3|4]\n"
    "                     [--per-fault-ms M] [--total-s T] [--threads N] [--status FILE]\n"
    "generate and prove also take --trace FILE, a line of instance sizes and times per fault\n";

Options parse(int argc, char **argv) {
    if (argc < 2)
        throw Error(usage);
    Options options;
    options.mode = argv[1];
    if (options.mode != "generate" && options.mode != "prove" && options.mode != "sram")
        throw Error(usage);
    for (int at = 2; at < argc; ++at) {
        std::string flag = argv[at];
        if (at + 1 >= argc)
            throw Error("option " + flag + " needs a value");
        std::string value = argv[++at];
        auto integer = [&](long low) {
            try {
                size_t used = 0;
                long result = std::stol(value, &used);
                if (used == value.size() && result >= low)
                    return result;
            } catch (...) {
            }
            throw Error("option " + flag + ": bad value " + value);
        };
        if (flag == "--circuit")
            options.circuit = value;
        else if (flag == "--targets")
            options.targets = value;
        else if (flag == "--out")
            options.out = value;
        else if (flag == "--status")
            options.status = value;
        else if (flag == "--trace")
            options.trace = value;
        else if (flag == "--evidence")
            options.evidence = value;
        else if (flag == "--seed")
            options.seed = static_cast<uint64_t>(integer(0));
        else if (flag == "--per-fault-ms")
            options.per_fault_ms = static_cast<int>(integer(1));
        else if (flag == "--total-s")
            options.total_s = static_cast<double>(integer(0));
        else if (flag == "--threads")
            options.threads = static_cast<int>(integer(1));
        else if (flag == "--count")
            options.count = static_cast<int>(integer(1));
        else if (flag == "--pulses")
            options.pulses = static_cast<int>(integer(3));
        else
            throw Error("unknown option " + flag + "\n" + usage);
    }
    if (options.circuit.empty() || options.out.empty() || (options.mode != "sram" && options.targets.empty()))
        throw Error(usage);
    if (options.pulses > 4)
        throw Error("--pulses must be 3 or 4");
    return options;
}

std::string bit_string(const z3::model &model, const std::vector<std::pair<int, z3::expr>> &used, int count,
                       const std::vector<int> &position, Random *fill) {
    std::string bits(count, '-');
    if (fill)
        for (char &bit : bits)
            bit = static_cast<char>('0' + fill->bit());
    for (const auto &[key, variable] : used) {
        int at = position.empty() ? key : position[key];
        if (at < 0)
            continue;
        z3::expr value = model.eval(variable, false);
        if (value.is_true())
            bits[at] = '1';
        else if (value.is_false())
            bits[at] = '0';
    }
    return bits;
}

Outcome solve(const Circuit &circuit, const Fault &fault, const Options &options, bool prove, long budget_ms) {
    Outcome outcome;
    if (budget_ms <= 0) {
        outcome.note = "total time used up";
        return outcome;
    }
    Deadline started(0);
    z3::context context;
    Logic logic(context);
    std::map<int, z3::expr> input_vars, state_vars;
    std::vector<std::pair<int, z3::expr>> macro_vars;
    std::map<std::pair<int, int>, int> macro_index;
    auto variable = [&](std::map<int, z3::expr> &vars, int key, const char *prefix) {
        auto found = vars.find(key);
        if (found == vars.end())
            found = vars.emplace(key, context.bool_const((prefix + std::to_string(key)).c_str())).first;
        return found->second;
    };

    // sources of the capture frame
    Sources sources;
    sources.input = [&](int port, int) -> Rails {
        int net = circuit.inputs[port].net;
        if (net == circuit.net_test_mode)
            return logic.constant(1);
        if (net == circuit.net_scan_en)
            return logic.constant(0);
        if (!prove && std::find(circuit.scan_in_nets.begin(), circuit.scan_in_nets.end(), net) !=
                          circuit.scan_in_nets.end())
            return logic.constant(0);
        return logic.free(variable(input_vars, port, "i"));
    };
    sources.state = [&](int cell) -> Rails {
        if (!prove) {
            auto off = circuit.offchain.find(cell);
            if (off != circuit.offchain.end())
                return logic.constant(off->second);
        }
        return logic.free(variable(state_vars, cell, "s"));
    };
    sources.macro = [&](int cell, int bit) -> Rails {
        if (!prove)
            return logic.unknown();
        auto key = std::make_pair(cell, bit);
        auto found = macro_index.find(key);
        if (found == macro_index.end()) {
            std::string name = "m" + std::to_string(cell) + "_" + std::to_string(bit);
            macro_vars.emplace_back(static_cast<int>(macro_vars.size()), context.bool_const(name.c_str()));
            found = macro_index.emplace(key, static_cast<int>(macro_vars.size()) - 1).first;
        }
        return logic.free(macro_vars[found->second].second);
    };

    Frame frame(circuit, logic, sources);
    frame.set_fault(fault);

    // observation points
    z3::expr_vector differences(context);
    std::unordered_map<int, z3::expr> cell_differs, output_differs;
    for (int port : frame.reached_outputs()) {
        int net = circuit.outputs[port].net;
        z3::expr differs = logic.differ(frame.net(net, 0, 0), frame.net(net, 0, 1));
        differences.push_back(differs);
        auto found = output_differs.find(net);
        if (found == output_differs.end())
            output_differs.emplace(net, differs);
        else
            found->second = found->second || differs;
    }
    for (int cell : frame.reached_cells()) {
        const CellType &type = circuit.type_of(cell);
        if (type.kind == Kind::sram) {
            if (!prove)
                continue;
            std::vector<int> pins = type.pin_addr;
            pins.insert(pins.end(), type.pin_wd.begin(), type.pin_wd.end());
            pins.push_back(type.pin_we);
            pins.push_back(type.pin_ce);
            z3::expr_vector any(context);
            for (int pin : pins)
                any.push_back(logic.differ(frame.pin(cell, pin, 0, 0), frame.pin(cell, pin, 0, 1)));
            any.push_back(logic.differ(frame.clock_edge(cell, 0), frame.clock_edge(cell, 1)));
            differences.push_back(z3::mk_or(any));
            cell_differs.emplace(cell, differences.back());
            continue;
        }
        if (!prove && circuit.scan_index[cell] < 0)
            continue;
        differences.push_back(logic.differ(frame.next_state(cell, 0), frame.next_state(cell, 1)));
        cell_differs.emplace(cell, differences.back());
    }
    z3::expr miter = differences.empty() ? context.bool_val(false) : z3::mk_or(differences);
    if (miter.is_false()) {
        outcome.answer = answer_none;
        outcome.note = "no observation point can differ";
        return outcome;
    }

    z3::solver solver = z3::tactic(context, "sat").mk_solver();
    solver.add(miter);
    for (const auto &constraint : frame.path_constraints(cell_differs, output_differs))
        solver.add(constraint);
    long encoded_ms = started.elapsed_ms();
    long left_ms = budget_ms - started.elapsed_ms();
    if (left_ms <= 0) {
        outcome.answer = answer_limit;
        outcome.note = "time limit reached while encoding";
        return outcome;
    }
    z3::params params(context);
    params.set("timeout", static_cast<unsigned>(left_ms));
    solver.set(params);
    z3::check_result result = solver.check();
    outcome.trace = "values " + std::to_string(frame.size()) + " observed " + std::to_string(differences.size()) +
                    " encode " + std::to_string(encoded_ms) + " solve " + std::to_string(started.elapsed_ms() - encoded_ms);
    if (result == z3::unsat) {
        outcome.answer = answer_none;
        return outcome;
    }
    if (result == z3::unknown) {
        outcome.answer = answer_limit;
        outcome.note = solver.reason_unknown();
        return outcome;
    }
    outcome.answer = answer_found;
    z3::model model = solver.get_model();
    std::vector<std::pair<int, z3::expr>> inputs(input_vars.begin(), input_vars.end());
    std::vector<std::pair<int, z3::expr>> states(state_vars.begin(), state_vars.end());
    if (!prove) {
        std::vector<int> input_position(circuit.inputs.size(), -1);
        for (size_t at = 0; at < circuit.pattern_inputs.size(); ++at)
            input_position[circuit.pattern_inputs[at]] = static_cast<int>(at);
        Random fill(options.seed * 0x100000001b3ULL + static_cast<uint64_t>(fault.id));
        outcome.load = bit_string(model, states, static_cast<int>(circuit.scan_cells.size()), circuit.scan_index, &fill);
        outcome.apply = bit_string(model, inputs, static_cast<int>(circuit.pattern_inputs.size()), input_position, &fill);
    } else if (!options.evidence.empty()) {
        std::ostringstream text;
        text << "evidence " << fault.id << " inputs "
             << bit_string(model, inputs, static_cast<int>(circuit.inputs.size()), {}, nullptr) << " states "
             << bit_string(model, states, static_cast<int>(circuit.cells.size()), {}, nullptr);
        for (const auto &[key, index] : macro_index) {
            z3::expr value = model.eval(macro_vars[index].second, false);
            if (value.is_true() || value.is_false())
                text << " rd " << key.first << " " << key.second << " " << (value.is_true() ? 1 : 0);
        }
        outcome.evidence = text.str();
    }
    return outcome;
}

int run_faults(const Circuit &circuit, const Options &options) {
    bool prove = options.mode == "prove";
    std::vector<Fault> faults = read_faults(options.circuit + "/faults.txt", circuit);
    std::vector<int> targets = read_ids(options.targets);
    for (int id : targets)
        if (id < 0 || id >= static_cast<int>(faults.size()))
            throw Error("target " + std::to_string(id) + " is not a fault id");

    std::vector<Outcome> outcomes(targets.size());
    std::atomic<size_t> next{0};
    Deadline deadline(options.total_s);
    auto work = [&]() {
        for (size_t at = next++; at < targets.size(); at = next++) {
            const Fault &fault = faults[targets[at]];
            Outcome &outcome = outcomes[at];
            bool skip = fault.group == "shift" || (!prove && fault.group != "capture");
            if (skip) {
                outcome.answer = answer_skipped;
                continue;
            }
            Deadline clock(0);
            try {
                outcome = solve(circuit, fault, options, prove, deadline.budget_ms(options.per_fault_ms));
            } catch (const z3::exception &error) {
                outcome = Outcome();
                outcome.note = std::string("solver error: ") + error.msg();
            } catch (const std::exception &error) {
                outcome = Outcome();
                outcome.note = error.what();
            }
            outcome.ms = clock.elapsed_ms();
        }
    };
    std::vector<std::thread> pool;
    for (int thread = 0; thread < options.threads; ++thread)
        pool.emplace_back(work);
    for (auto &thread : pool)
        thread.join();

    // results in target order
    const char *words[2][3] = {{"found", "untestable", "aborted"}, {"testable", "redundant", "timeout"}};
    std::ostringstream status;
    int counts[4] = {0, 0, 0, 0};
    long total_ms = 0;
    std::ofstream trace;
    if (!options.trace.empty())
        trace.open(options.trace);
    for (size_t at = 0; at < targets.size(); ++at) {
        const Outcome &outcome = outcomes[at];
        const Fault &fault = faults[targets[at]];
        ++counts[outcome.answer];
        if (outcome.answer == answer_skipped) {
            std::cerr << "skipped " << fault.id << " group " << fault.group << "\n";
            continue;
        }
        total_ms += outcome.ms;
        status << (prove ? "proof " : "status ") << fault.id << " " << words[prove][outcome.answer] << " "
               << outcome.ms << "\n";
        if (!options.trace.empty())
            trace << fault.id << " " << words[prove][outcome.answer] << " " << outcome.ms << " " << outcome.trace << "\n";
        if (!outcome.note.empty() && outcome.answer == answer_limit)
            std::cerr << words[prove][outcome.answer] << " " << fault.id << ": " << outcome.note << "\n";
    }
    if (prove) {
        std::ofstream out(options.out);
        out << status.str();
        if (!out)
            throw Error("cannot write " + options.out);
        if (!options.evidence.empty()) {
            std::ofstream evidence(options.evidence);
            for (const auto &outcome : outcomes)
                if (!outcome.evidence.empty())
                    evidence << outcome.evidence << "\n";
            if (!evidence)
                throw Error("cannot write " + options.evidence);
        }
    } else {
        std::ofstream out(options.out);
        write_header(out, circuit);
        int index = 0;
        for (const auto &outcome : outcomes)
            if (outcome.answer == answer_found)
                out << "pattern " << index++ << " 1\nload " << outcome.load << "\napply " << outcome.apply << "\n";
        if (!out)
            throw Error("cannot write " + options.out);
        if (options.status.empty()) {
            std::cout << status.str();
        } else {
            std::ofstream file(options.status);
            file << status.str();
            if (!file)
                throw Error("cannot write " + options.status);
        }
    }
    std::cerr << options.mode << ": " << targets.size() << " targets, " << words[prove][0] << " " << counts[0] << ", "
              << words[prove][1] << " " << counts[1] << ", " << words[prove][2] << " " << counts[2] << ", skipped "
              << counts[3] << ", " << total_ms << " ms of fault time, " << deadline.elapsed_ms() << " ms wall, "
              << options.threads << " threads\n";
    return 0;
}

} // namespace

void write_header(std::ostream &out, const Circuit &circuit) {
    out << "inputs";
    for (int port : circuit.pattern_inputs)
        out << " " << circuit.inputs[port].name;
    out << "\noutputs";
    for (const auto &port : circuit.outputs)
        out << " " << port.name;
    out << "\ncells " << circuit.scan_cells.size() << "\n";
}

int main(int argc, char **argv) {
    try {
        Options options = parse(argc, argv);
        z3::set_param("parallel.enable", false);
        Circuit circuit = read_circuit(options.circuit + "/circuit.txt");
        if (options.mode == "sram")
            return run_sram(circuit, options);
        return run_faults(circuit, options);
    } catch (const Error &error) {
        std::cerr << "generate: " << error.what() << "\n";
        return 2;
    } catch (const z3::exception &error) {
        std::cerr << "generate: solver error: " << error.msg() << "\n";
        return 2;
    } catch (const std::exception &error) {
        std::cerr << "generate: " << error.what() << "\n";
        return 2;
    }
}
