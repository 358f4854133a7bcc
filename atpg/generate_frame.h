#pragma once

#include <functional>
#include <unordered_map>
#include <vector>

#include <z3++.h>

#include "generate_circuit.h"

// a three-valued net value: one and zero are never both true, neither means X; a value
// that can never be X keeps zero as the negation of one, which the solver handles far
// better than two rails it has to relate by itself
struct Rails {
    z3::expr one, zero;
    bool known;
};

class Logic {
public:
    explicit Logic(z3::context &context)
        : context(context), true_value(context.bool_val(true)), false_value(context.bool_val(false)) {}

    z3::expr truth(bool value) const { return value ? true_value : false_value; }
    Rails constant(int value) const { return {truth(value == 1), truth(value == 0), true}; }
    Rails unknown() const { return {truth(false), truth(false), false}; }
    Rails free(const z3::expr &variable) const { return {variable, lnot(variable), true}; }

    z3::expr land(const z3::expr &a, const z3::expr &b) const;
    z3::expr lor(const z3::expr &a, const z3::expr &b) const;
    z3::expr lnot(const z3::expr &a) const;
    z3::expr lxor(const z3::expr &a, const z3::expr &b) const;

    Rails inv(const Rails &a) const { return {a.zero, a.one, a.known}; }
    Rails conj(const Rails &a, const Rails &b) const;
    Rails disj(const Rails &a, const Rails &b) const;
    Rails exclusive(const Rails &a, const Rails &b) const;
    Rails mux(const Rails &select, const Rails &high, const Rails &low) const;

    // known in both and different
    z3::expr differ(const Rails &a, const Rails &b) const;
    z3::expr known(const Rails &a) const { return a.known ? truth(true) : lor(a.one, a.zero); }
    z3::expr equals(const Rails &a, int value) const { return value ? a.one : a.zero; }

    z3::context &context;

private:
    // the constants are shared nodes, so comparing pointers saves a call into the solver
    bool is_true(const z3::expr &a) const { return static_cast<Z3_ast>(a) == static_cast<Z3_ast>(true_value); }
    bool is_false(const z3::expr &a) const { return static_cast<Z3_ast>(a) == static_cast<Z3_ast>(false_value); }

    z3::expr true_value, false_value;
};

// sources of one frame: pattern or free inputs, flop states, macro outputs
struct Sources {
    std::function<Rails(int port, int phase)> input;
    std::function<Rails(int cell)> state;
    std::function<Rails(int cell, int bit)> macro;
};

class Frame {
public:
    Frame(const Circuit &circuit, const Logic &logic, Sources sources);

    // marks the fan-out cone of the fault, which then has its own faulty copy
    void set_fault(const Fault &fault);
    const std::vector<int> &reached_outputs() const { return outputs_reached; }
    const std::vector<int> &reached_cells() const { return cells_reached; }

    // constraints that a chain of differing values runs from the fault site to a differing
    // observation point; they are implied by the miter but spare the solver most of its search
    std::vector<z3::expr> path_constraints(const std::unordered_map<int, z3::expr> &cell_differs,
                                           const std::unordered_map<int, z3::expr> &output_differs);

    Rails net(int net, int phase, int machine);
    size_t size() const { return values.size(); }
    Rails pin(int cell, int pin, int phase, int machine);
    Rails next_state(int cell, int machine);
    Rails clock_edge(int cell, int machine);
    z3::expr edge_known(int cell, int machine);

private:
    int key(int net, int phase, int machine) const;
    bool stuck_net(int net, int machine) const { return machine && fault && net == fault->net; }
    bool stuck_pin(int cell, int pin, int machine) const {
        return machine && fault && fault->cell == cell && fault->pin == pin;
    }
    void dependencies(int key, std::vector<int> &out) const;
    Rails compute(int key);
    Rails effective_state(int cell, const Rails &state, int machine);

    const Circuit &circuit;
    const Logic &logic;
    Sources sources;
    const Fault *fault = nullptr;
    std::vector<char> affected;
    std::vector<int> affected_nets;
    std::vector<int> outputs_reached, cells_reached;
    std::vector<int> slot;
    std::vector<Rails> values;
};
