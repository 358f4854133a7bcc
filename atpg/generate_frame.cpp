#include "generate_frame.h"

z3::expr Logic::land(const z3::expr &a, const z3::expr &b) const {
    if (is_false(a) || is_false(b))
        return false_value;
    if (is_true(a))
        return b;
    if (is_true(b))
        return a;
    return a && b;
}

z3::expr Logic::lor(const z3::expr &a, const z3::expr &b) const {
    if (is_true(a) || is_true(b))
        return true_value;
    if (is_false(a))
        return b;
    if (is_false(b))
        return a;
    return a || b;
}

z3::expr Logic::lnot(const z3::expr &a) const {
    if (is_true(a))
        return false_value;
    if (is_false(a))
        return true_value;
    return !a;
}

z3::expr Logic::lxor(const z3::expr &a, const z3::expr &b) const {
    if (is_false(a))
        return b;
    if (is_false(b))
        return a;
    if (is_true(a))
        return lnot(b);
    if (is_true(b))
        return lnot(a);
    return a ^ b;
}

Rails Logic::conj(const Rails &a, const Rails &b) const {
    z3::expr one = land(a.one, b.one);
    if (a.known && b.known)
        return {one, lnot(one), true};
    return {one, lor(a.zero, b.zero), false};
}

Rails Logic::disj(const Rails &a, const Rails &b) const {
    z3::expr one = lor(a.one, b.one);
    if (a.known && b.known)
        return {one, lnot(one), true};
    return {one, land(a.zero, b.zero), false};
}

Rails Logic::exclusive(const Rails &a, const Rails &b) const {
    if (a.known && b.known) {
        z3::expr one = lxor(a.one, b.one);
        return {one, lnot(one), true};
    }
    return {lor(land(a.one, b.zero), land(a.zero, b.one)), lor(land(a.one, b.one), land(a.zero, b.zero)), false};
}

// an unknown select still gives a value where both data inputs agree
Rails Logic::mux(const Rails &select, const Rails &high, const Rails &low) const {
    if (select.known && high.known && low.known) {
        z3::expr one = lor(land(select.one, high.one), land(select.zero, low.one));
        return {one, lnot(one), true};
    }
    return {lor(lor(land(select.one, high.one), land(select.zero, low.one)), land(high.one, low.one)),
            lor(lor(land(select.one, high.zero), land(select.zero, low.zero)), land(high.zero, low.zero)), false};
}

z3::expr Logic::differ(const Rails &a, const Rails &b) const {
    if (a.known && b.known)
        return lxor(a.one, b.one);
    return lor(land(a.one, b.zero), land(a.zero, b.one));
}

Frame::Frame(const Circuit &circuit, const Logic &logic, Sources sources)
    : circuit(circuit), logic(logic), sources(std::move(sources)),
      affected(circuit.net_names.size(), 0), slot(circuit.net_names.size() * 4, -1) {}

void Frame::set_fault(const Fault &site) {
    fault = &site;
    std::vector<char> cell_seen(circuit.cells.size(), 0);
    std::vector<int> work;
    auto mark = [&](int net) {
        if (!affected[net]) {
            affected[net] = 1;
            affected_nets.push_back(net);
            work.push_back(net);
        }
    };
    auto reach = [&](int cell, int pin) {
        const CellType &type = circuit.type_of(cell);
        switch (type.kind) {
        case Kind::comb:
        case Kind::icg:
            for (int out : circuit.cells[cell].out)
                mark(out);
            break;
        case Kind::dffasr:
            if (pin == type.pin_resetn || pin == type.pin_setn)
                mark(circuit.cells[cell].out[0]);
            [[fallthrough]];
        case Kind::sdff:
        case Kind::dff:
        case Kind::sram:
            if (!cell_seen[cell]) {
                cell_seen[cell] = 1;
                cells_reached.push_back(cell);
            }
            break;
        default:
            break;
        }
    };
    if (site.net >= 0)
        mark(site.net);
    else
        reach(site.cell, site.pin);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        for (const auto &load : circuit.loads[net])
            reach(load.cell, load.pin);
    }
    for (size_t port = 0; port < circuit.outputs.size(); ++port)
        if (affected[circuit.outputs[port].net])
            outputs_reached.push_back(static_cast<int>(port));
}

int Frame::key(int net, int phase, int machine) const {
    if (machine && !affected[net])
        machine = 0;
    if (phase && !circuit.clock_net[net])
        phase = 0;
    return (net * 2 + phase) * 2 + machine;
}

void Frame::dependencies(int key, std::vector<int> &out) const {
    int machine = key & 1, phase = (key >> 1) & 1, net = key >> 2;
    if (stuck_net(net, machine))
        return;
    int cell = circuit.driver_cell[net];
    if (cell < 0)
        return;
    const CellType &type = circuit.type_of(cell);
    const auto &inputs = circuit.cells[cell].in;
    auto add = [&](int pin, int at_phase) {
        if (!stuck_pin(cell, pin, machine))
            out.push_back(this->key(inputs[pin], at_phase, machine));
    };
    if (type.kind == Kind::comb || type.kind == Kind::icg) {
        for (size_t pin = 0; pin < inputs.size(); ++pin)
            add(static_cast<int>(pin), phase);
    } else if (type.kind == Kind::dffasr) {
        add(type.pin_resetn, 0);
        add(type.pin_setn, 0);
    }
}

Rails Frame::pin(int cell, int pin, int phase, int machine) {
    if (stuck_pin(cell, pin, machine))
        return logic.constant(fault->value);
    return net(circuit.cells[cell].in[pin], phase, machine);
}

Rails Frame::effective_state(int cell, const Rails &state, int machine) {
    const CellType &type = circuit.type_of(cell);
    if (type.kind != Kind::dffasr)
        return state;
    // both pins low leave the state unknown, as in the fault simulator
    Rails resetn = pin(cell, type.pin_resetn, 0, machine);
    Rails setn = pin(cell, type.pin_setn, 0, machine);
    z3::expr one = logic.lor(logic.land(setn.zero, logic.lnot(resetn.zero)), logic.land(resetn.one, state.one));
    z3::expr zero = logic.land(logic.lor(state.zero, resetn.zero), setn.one);
    if (setn.one.is_true() && resetn.known && state.known) {
        z3::expr held = logic.land(resetn.one, state.one);
        return {held, logic.lnot(held), true};
    }
    return {one, zero, false};
}

Rails Frame::compute(int key) {
    int machine = key & 1, phase = (key >> 1) & 1, net = key >> 2;
    if (stuck_net(net, machine))
        return logic.constant(fault->value);
    int port = circuit.driver_input[net];
    if (port >= 0) {
        if (net == circuit.net_clk)
            return logic.constant(phase);
        return sources.input(port, phase);
    }
    int cell = circuit.driver_cell[net];
    int output = circuit.driver_output[net];
    const CellType &type = circuit.type_of(cell);
    switch (type.kind) {
    case Kind::tie0:
        return logic.constant(0);
    case Kind::tie1:
        return logic.constant(1);
    case Kind::sdff:
    case Kind::dff:
    case Kind::dffasr:
        return logic.inv(effective_state(cell, sources.state(cell), machine));
    case Kind::sram:
        return sources.macro(cell, output);
    default:
        break;
    }
    std::vector<Rails> stack;
    for (int token : type.programs[output]) {
        if (token >= 0) {
            stack.push_back(pin(cell, token, phase, machine));
            continue;
        }
        if (token == op_not) {
            stack.back() = logic.inv(stack.back());
            continue;
        }
        Rails right = stack.back();
        stack.pop_back();
        Rails left = stack.back();
        stack.back() = token == op_and ? logic.conj(left, right)
                       : token == op_or ? logic.disj(left, right)
                                        : logic.exclusive(left, right);
    }
    return stack.back();
}

Rails Frame::net(int net, int phase, int machine) {
    int start = key(net, phase, machine);
    if (slot[start] >= 0)
        return values[slot[start]];

    // depth-first without recursion, since cones can be hundreds of cells deep
    std::vector<int> stack = {start};
    std::vector<int> needed;
    while (!stack.empty()) {
        int top = stack.back();
        if (slot[top] >= 0) {
            stack.pop_back();
            continue;
        }
        needed.clear();
        dependencies(top, needed);
        bool ready = true;
        for (int other : needed)
            if (slot[other] < 0) {
                stack.push_back(other);
                ready = false;
            }
        if (!ready)
            continue;
        stack.pop_back();
        Rails value = compute(top);
        slot[top] = static_cast<int>(values.size());
        values.push_back(value);
    }
    return values[slot[start]];
}

std::vector<z3::expr> Frame::path_constraints(const std::unordered_map<int, z3::expr> &cell_differs,
                                              const std::unordered_map<int, z3::expr> &output_differs) {
    std::vector<z3::expr> constraints;
    z3::context &context = logic.context;

    // one path variable per faulty value that was encoded
    std::unordered_map<int, z3::expr> active;
    auto node = [&](int net, int phase) -> const z3::expr * {
        if (phase && !circuit.clock_net[net])
            return nullptr;
        int faulty = key(net, phase, 1);
        if ((faulty & 1) == 0 || slot[faulty] < 0)
            return nullptr;
        auto found = active.find(faulty);
        if (found == active.end())
            found = active.emplace(faulty, context.bool_const(("a" + std::to_string(faulty)).c_str())).first;
        return &found->second;
    };
    for (int net : affected_nets)
        for (int phase = 0; phase < 2; ++phase)
            node(net, phase);

    for (int net : affected_nets)
        for (int phase = 0; phase < 2; ++phase) {
            const z3::expr *self = node(net, phase);
            if (!self)
                continue;
            z3::expr_vector next(context);
            for (const auto &load : circuit.loads[net]) {
                if (stuck_pin(load.cell, load.pin, 1))
                    continue;
                const CellType &type = circuit.type_of(load.cell);
                if (type.kind == Kind::comb || type.kind == Kind::icg) {
                    for (int out : circuit.cells[load.cell].out) {
                        if (const z3::expr *other = node(out, phase))
                            next.push_back(*other);
                        if (phase == 0 && !circuit.clock_net[net])
                            if (const z3::expr *other = node(out, 1))
                                next.push_back(*other);
                    }
                    continue;
                }
                if (type.kind == Kind::dffasr && (load.pin == type.pin_resetn || load.pin == type.pin_setn))
                    if (const z3::expr *other = node(circuit.cells[load.cell].out[0], 0))
                        next.push_back(*other);
                auto observed = cell_differs.find(load.cell);
                if (observed != cell_differs.end())
                    next.push_back(observed->second);
            }
            if (phase == 0) {
                auto observed = output_differs.find(net);
                if (observed != output_differs.end())
                    next.push_back(observed->second);
            }
            Rails good = this->net(net, phase, 0);
            Rails faulty = this->net(net, phase, 1);
            constraints.push_back(z3::implies(*self, logic.differ(good, faulty)));
            constraints.push_back(z3::implies(*self, next.empty() ? context.bool_val(false) : z3::mk_or(next)));
        }

    // the site starts a path, and the fault-free value there is the opposite of the stuck value
    z3::expr_vector start(context), activate(context);
    int flip = 1 - fault->value;
    if (fault->net >= 0) {
        for (int phase = 0; phase < 2; ++phase)
            if (const z3::expr *self = node(fault->net, phase)) {
                start.push_back(*self);
                activate.push_back(logic.equals(this->net(fault->net, phase, 0), flip));
            }
    } else {
        Kind kind = circuit.kind(fault->cell);
        int source = circuit.cells[fault->cell].in[fault->pin];
        for (int phase = 0; phase < 2; ++phase) {
            if (phase == 0 || circuit.clock_net[source])
                activate.push_back(logic.equals(this->net(source, phase, 0), flip));
            if (kind == Kind::comb || kind == Kind::icg)
                for (int out : circuit.cells[fault->cell].out)
                    if (const z3::expr *self = node(out, phase))
                        start.push_back(*self);
        }
        if (kind != Kind::comb && kind != Kind::icg)
            start.push_back(context.bool_val(true));
    }
    constraints.push_back(activate.empty() ? context.bool_val(false) : z3::mk_or(activate));
    constraints.push_back(start.empty() ? context.bool_val(false) : z3::mk_or(start));
    return constraints;
}

z3::expr Frame::edge_known(int cell, int machine) {
    int clk = circuit.type_of(cell).pin_clk;
    Rails before = pin(cell, clk, 0, machine);
    Rails after = pin(cell, clk, 1, machine);
    return logic.land(before.zero, after.one);
}

Rails Frame::clock_edge(int cell, int machine) {
    int clk = circuit.type_of(cell).pin_clk;
    Rails before = pin(cell, clk, 0, machine);
    Rails after = pin(cell, clk, 1, machine);
    z3::expr edge = logic.land(before.zero, after.one);
    if (before.known && after.known)
        return {edge, logic.lnot(edge), true};
    return {edge, logic.lor(before.one, after.zero), false};
}

Rails Frame::next_state(int cell, int machine) {
    const CellType &type = circuit.type_of(cell);
    Rails state = effective_state(cell, sources.state(cell), machine);
    Rails data = pin(cell, type.pin_d, 0, machine);
    if (type.kind == Kind::sdff)
        data = logic.mux(pin(cell, type.pin_se, 0, machine), pin(cell, type.pin_si, 0, machine), data);
    return logic.mux(clock_edge(cell, machine), data, state);
}
