#include <algorithm>
#include <atomic>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <thread>

#include <z3++.h>

#include "generate_frame.h"
#include "generate_run.h"

namespace {

struct Found {
    bool ok = false;
    int address = -1;
    std::string level, load, apply;
    long ms = 0;
};

// the relaxations tried in turn for one pattern
const char *levels[] = {"address and data", "address", "new address", "any address"};

Found search(const Circuit &circuit, int macro, const std::vector<int> &used_addresses, uint64_t seed,
             long budget_ms) {
    Found found;
    z3::context context;
    Logic logic(context);
    std::map<int, z3::expr> input_vars, state_vars;
    auto variable = [&](std::map<int, z3::expr> &vars, int key, const char *prefix) {
        auto at = vars.find(key);
        if (at == vars.end())
            at = vars.emplace(key, context.bool_const((prefix + std::to_string(key)).c_str())).first;
        return at->second;
    };

    Sources first;
    first.input = [&](int port, int) -> Rails {
        int net = circuit.inputs[port].net;
        if (net == circuit.net_test_mode)
            return logic.constant(1);
        if (net == circuit.net_scan_en)
            return logic.constant(0);
        if (std::find(circuit.scan_in_nets.begin(), circuit.scan_in_nets.end(), net) != circuit.scan_in_nets.end())
            return logic.constant(0);
        return logic.free(variable(input_vars, port, "i"));
    };
    first.state = [&](int cell) -> Rails {
        auto off = circuit.offchain.find(cell);
        if (off != circuit.offchain.end())
            return logic.constant(off->second);
        return logic.free(variable(state_vars, cell, "s"));
    };
    first.macro = [&](int, int) { return logic.unknown(); };
    Frame one(circuit, logic, first);

    // the second frame starts from the first one's next states; every rd_out is still X
    std::map<int, Rails> carried;
    Sources second = first;
    second.state = [&](int cell) -> Rails {
        auto at = carried.find(cell);
        if (at == carried.end())
            at = carried.emplace(cell, one.next_state(cell, 0)).first;
        return at->second;
    };
    Frame two(circuit, logic, second);

    const CellType &type = circuit.type_of(macro);
    z3::solver solver(context, "QF_FD");
    solver.add(one.edge_known(macro, 0));
    solver.add(one.pin(macro, type.pin_ce, 0, 0).one);
    solver.add(one.pin(macro, type.pin_we, 0, 0).one);
    solver.add(two.edge_known(macro, 0));
    solver.add(two.pin(macro, type.pin_ce, 0, 0).one);
    solver.add(logic.known(two.pin(macro, type.pin_we, 0, 0)));
    for (int pin : type.pin_wd)
        solver.add(logic.known(one.pin(macro, pin, 0, 0)));
    std::vector<Rails> address_one, address_two;
    for (int pin : type.pin_addr) {
        address_one.push_back(one.pin(macro, pin, 0, 0));
        address_two.push_back(two.pin(macro, pin, 0, 0));
    }
    for (size_t bit = 0; bit < address_one.size(); ++bit) {
        solver.add(logic.known(address_one[bit]));
        solver.add(address_one[bit].one == address_two[bit].one);
        solver.add(address_one[bit].zero == address_two[bit].zero);
    }

    // wished address and data, as assumptions that can be dropped
    Random wish(seed);
    int address = static_cast<int>(wish.next() % (1u << address_one.size()));
    z3::expr_vector want_address(context), want_data(context), want_new(context);
    for (size_t bit = 0; bit < address_one.size(); ++bit)
        want_address.push_back(logic.equals(address_one[bit], (address >> bit) & 1));
    for (int pin : type.pin_wd)
        want_data.push_back(logic.equals(one.pin(macro, pin, 0, 0), wish.bit()));
    z3::expr fresh = context.bool_const("fresh");
    for (int old : used_addresses) {
        z3::expr_vector same(context);
        for (size_t bit = 0; bit < address_one.size(); ++bit)
            same.push_back(logic.equals(address_one[bit], (old >> bit) & 1));
        solver.add(z3::implies(fresh, !z3::mk_and(same)));
    }
    z3::expr wish_address = context.bool_const("wish_address");
    z3::expr wish_data = context.bool_const("wish_data");
    solver.add(z3::implies(wish_address, z3::mk_and(want_address)));
    solver.add(z3::implies(wish_data, z3::mk_and(want_data)));

    Deadline clock(0);
    std::vector<std::vector<z3::expr>> attempts = {
        {wish_address, wish_data}, {wish_address}, {fresh}, {}};
    for (size_t level = 0; level < attempts.size(); ++level) {
        long left = budget_ms - clock.elapsed_ms();
        if (left <= 0) {
            found.level = "time limit";
            break;
        }
        z3::params params(context);
        params.set("timeout", static_cast<unsigned>(left));
        solver.set(params);
        z3::expr_vector assumptions(context);
        for (const auto &literal : attempts[level])
            assumptions.push_back(literal);
        z3::check_result result = solver.check(assumptions);
        if (result == z3::unknown) {
            found.level = "time limit at " + std::string(levels[level]);
            break;
        }
        if (result == z3::unsat) {
            found.level = "no frame pair enables the macro at one address twice";
            continue;
        }
        z3::model model = solver.get_model();
        found.ok = true;
        found.level = levels[level];
        found.address = 0;
        for (size_t bit = 0; bit < address_one.size(); ++bit)
            if (model.eval(address_one[bit].one, true).is_true())
                found.address |= 1 << bit;

        Random fill(seed ^ 0x5bd1e995ULL);
        std::string load(circuit.scan_cells.size(), '0'), apply(circuit.pattern_inputs.size(), '0');
        for (char &bit : load)
            bit = static_cast<char>('0' + fill.bit());
        for (char &bit : apply)
            bit = static_cast<char>('0' + fill.bit());
        for (const auto &[cell, var] : state_vars) {
            z3::expr value = model.eval(var, false);
            if (value.is_true() || value.is_false())
                load[circuit.scan_index[cell]] = value.is_true() ? '1' : '0';
        }
        for (size_t at = 0; at < circuit.pattern_inputs.size(); ++at) {
            auto var = input_vars.find(circuit.pattern_inputs[at]);
            if (var == input_vars.end())
                continue;
            z3::expr value = model.eval(var->second, false);
            if (value.is_true() || value.is_false())
                apply[at] = value.is_true() ? '1' : '0';
        }
        found.load = load;
        found.apply = apply;
        break;
    }
    found.ms = clock.elapsed_ms();
    return found;
}

} // namespace

int run_sram(const Circuit &circuit, const Options &options) {
    std::vector<int> macros;
    for (size_t cell = 0; cell < circuit.cells.size(); ++cell)
        if (circuit.kind(static_cast<int>(cell)) == Kind::sram)
            macros.push_back(static_cast<int>(cell));
    if (macros.empty())
        throw Error("the circuit has no memory macro");

    // one macro per job, its patterns in sequence so that each can avoid the earlier addresses
    std::vector<std::vector<Found>> results(macros.size());
    std::atomic<size_t> next{0};
    Deadline deadline(options.total_s);
    auto work = [&]() {
        for (size_t at = next++; at < macros.size(); at = next++) {
            std::vector<int> used;
            for (int pattern = 0; pattern < options.count; ++pattern) {
                uint64_t seed = options.seed * 0x100000001b3ULL + static_cast<uint64_t>(macros[at]) * 1000003ULL +
                                static_cast<uint64_t>(pattern);
                Found found;
                try {
                    found = search(circuit, macros[at], used, seed, deadline.budget_ms(options.per_fault_ms));
                } catch (const z3::exception &error) {
                    found.level = std::string("solver error: ") + error.msg();
                } catch (const std::exception &error) {
                    found.level = error.what();
                }
                results[at].push_back(found);
                if (!found.ok)
                    break;
                used.push_back(found.address);
            }
        }
    };
    std::vector<std::thread> pool;
    for (int thread = 0; thread < options.threads; ++thread)
        pool.emplace_back(work);
    for (auto &thread : pool)
        thread.join();

    std::ofstream out(options.out);
    write_header(out, circuit);
    std::ostringstream report;
    int index = 0;
    for (size_t at = 0; at < macros.size(); ++at) {
        int count = 0;
        std::string why;
        for (const auto &found : results[at]) {
            if (!found.ok) {
                why = found.level;
                continue;
            }
            out << "pattern " << index++ << " " << options.pulses << "\nload " << found.load << "\napply "
                << found.apply << "\n";
            report << "sram_pattern " << circuit.cells[macros[at]].name << " " << index - 1 << " address "
                   << found.address << " wish " << found.level << " " << found.ms << "\n";
            ++count;
        }
        report << "sram " << circuit.cells[macros[at]].name << " " << count << " of " << options.count;
        if (count < options.count)
            report << " stopped: " << why;
        report << "\n";
    }
    if (!out)
        throw Error("cannot write " + options.out);
    if (options.status.empty()) {
        std::cout << report.str();
    } else {
        std::ofstream file(options.status);
        file << report.str();
        if (!file)
            throw Error("cannot write " + options.status);
    }
    std::cerr << "sram: " << macros.size() << " macros, " << index << " patterns, " << deadline.elapsed_ms()
              << " ms wall, " << options.threads << " threads\n";
    return 0;
}
