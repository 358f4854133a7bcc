#include "generate_circuit.h"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace {

std::vector<std::string> split(const std::string &line) {
    std::vector<std::string> words;
    std::istringstream stream(line);
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

int number(const std::string &word, const std::string &where) {
    try {
        size_t used = 0;
        long value = std::stol(word, &used);
        if (used != word.size())
            throw Error("");
        return static_cast<int>(value);
    } catch (...) {
        throw Error(where + ": not a number: " + word);
    }
}

Kind parse_kind(const std::string &word, const std::string &where) {
    static const std::unordered_map<std::string, Kind> kinds = {
        {"comb", Kind::comb}, {"tie0", Kind::tie0}, {"tie1", Kind::tie1}, {"icg", Kind::icg},
        {"sdff", Kind::sdff}, {"dff", Kind::dff}, {"dffasr", Kind::dffasr}, {"sram", Kind::sram}};
    auto found = kinds.find(word);
    if (found == kinds.end())
        throw Error(where + ": unknown kind " + word);
    return found->second;
}

int pin_index(const CellType &type, const std::string &pin, bool required) {
    auto found = std::find(type.inputs.begin(), type.inputs.end(), pin);
    if (found != type.inputs.end())
        return static_cast<int>(found - type.inputs.begin());
    if (required)
        throw Error("type " + type.master + " has no input " + pin);
    return -1;
}

void resolve_pins(CellType &type) {
    switch (type.kind) {
    case Kind::sdff:
        type.pin_d = pin_index(type, "D", true);
        type.pin_se = pin_index(type, "SE", true);
        type.pin_si = pin_index(type, "SI", true);
        type.pin_clk = pin_index(type, "CLK", true);
        break;
    case Kind::dff:
        type.pin_d = pin_index(type, "D", true);
        type.pin_clk = pin_index(type, "CLK", true);
        break;
    case Kind::dffasr:
        type.pin_d = pin_index(type, "D", true);
        type.pin_clk = pin_index(type, "CLK", true);
        type.pin_resetn = pin_index(type, "RESETN", true);
        type.pin_setn = pin_index(type, "SETN", true);
        break;
    case Kind::sram:
        type.pin_clk = pin_index(type, "clk", true);
        type.pin_ce = pin_index(type, "ce_in", true);
        type.pin_we = pin_index(type, "we_in", true);
        for (int bit = 0;; ++bit) {
            int pin = pin_index(type, "addr_in[" + std::to_string(bit) + "]", false);
            if (pin < 0)
                break;
            type.pin_addr.push_back(pin);
        }
        for (int bit = 0;; ++bit) {
            int pin = pin_index(type, "wd_in[" + std::to_string(bit) + "]", false);
            if (pin < 0)
                break;
            type.pin_wd.push_back(pin);
        }
        if (type.pin_addr.empty() || type.pin_wd.size() != type.outputs.size())
            throw Error("macro type " + type.master + " has an unexpected pin list");
        break;
    default:
        break;
    }
    if (type.kind == Kind::sdff || type.kind == Kind::dff || type.kind == Kind::dffasr) {
        if (type.outputs.size() != 1 || type.outputs[0] != "QN")
            throw Error("flop type " + type.master + " must have the single output QN");
    }
}

std::vector<int> compile(const CellType &type, const std::vector<std::string> &tokens,
                         const std::string &where) {
    std::vector<int> program;
    int depth = 0;
    for (const auto &token : tokens) {
        if (token == "!") {
            program.push_back(op_not);
            if (depth < 1)
                throw Error(where + ": stack underflow");
        } else if (token == "&" || token == "|" || token == "^") {
            program.push_back(token == "&" ? op_and : token == "|" ? op_or : op_xor);
            if (depth < 2)
                throw Error(where + ": stack underflow");
            --depth;
        } else {
            int pin = pin_index(type, token, false);
            if (pin < 0)
                throw Error(where + ": unknown pin " + token);
            program.push_back(pin);
            ++depth;
        }
    }
    if (depth != 1)
        throw Error(where + ": program leaves " + std::to_string(depth) + " values");
    return program;
}

void derive(Circuit &circuit) {
    size_t nets = circuit.net_names.size();
    circuit.driver_cell.assign(nets, -1);
    circuit.driver_output.assign(nets, -1);
    circuit.driver_input.assign(nets, -1);
    circuit.loads.assign(nets, {});

    // drivers and loads
    for (size_t port = 0; port < circuit.inputs.size(); ++port) {
        int net = circuit.inputs[port].net;
        if (circuit.driver_input[net] >= 0)
            throw Error("net " + circuit.net_names[net] + " is driven by two input ports");
        circuit.driver_input[net] = static_cast<int>(port);
        circuit.input_by_name[circuit.inputs[port].name] = static_cast<int>(port);
    }
    for (size_t port = 0; port < circuit.outputs.size(); ++port)
        circuit.output_by_name[circuit.outputs[port].name] = static_cast<int>(port);
    for (size_t id = 0; id < circuit.cells.size(); ++id) {
        const Cell &cell = circuit.cells[id];
        circuit.cell_by_name[cell.name] = static_cast<int>(id);
        for (size_t pin = 0; pin < cell.out.size(); ++pin) {
            int net = cell.out[pin];
            if (circuit.driver_cell[net] >= 0 || circuit.driver_input[net] >= 0)
                throw Error("net " + circuit.net_names[net] + " has more than one driver");
            circuit.driver_cell[net] = static_cast<int>(id);
            circuit.driver_output[net] = static_cast<int>(pin);
        }
        for (size_t pin = 0; pin < cell.in.size(); ++pin)
            circuit.loads[cell.in[pin]].push_back({static_cast<int>(id), static_cast<int>(pin)});
    }
    for (size_t net = 0; net < nets; ++net)
        if (circuit.driver_cell[net] < 0 && circuit.driver_input[net] < 0)
            throw Error("net " + circuit.net_names[net] + " has no driver");

    // control ports
    auto port_net = [&](const std::string &name) {
        auto found = circuit.input_by_name.find(name);
        if (found == circuit.input_by_name.end())
            throw Error("the circuit has no input " + name);
        return circuit.inputs[found->second].net;
    };
    circuit.net_clk = port_net("clk");
    circuit.net_test_mode = port_net("test_mode");
    circuit.net_scan_en = port_net("scan_en");
    std::vector<char> held(circuit.inputs.size(), 0);
    held[circuit.input_by_name["clk"]] = held[circuit.input_by_name["test_mode"]] =
        held[circuit.input_by_name["scan_en"]] = 1;
    for (const auto &chain : circuit.chains) {
        int net = port_net(chain.scan_in);
        circuit.scan_in_nets.push_back(net);
        held[circuit.input_by_name[chain.scan_in]] = 1;
    }
    for (size_t port = 0; port < circuit.inputs.size(); ++port) {
        const std::string &name = circuit.inputs[port].name;
        if (name.rfind("scan_in[", 0) == 0 && !held[port])
            throw Error("input " + name + " is not the scan input of a chain");
        if (!held[port])
            circuit.pattern_inputs.push_back(static_cast<int>(port));
    }

    // scan cells in table order
    circuit.scan_index.assign(circuit.cells.size(), -1);
    for (const auto &chain : circuit.chains)
        for (int cell : chain.cells) {
            if (circuit.kind(cell) != Kind::sdff)
                throw Error("chain cell " + circuit.cells[cell].name + " is not a scan flop");
            if (circuit.scan_index[cell] >= 0)
                throw Error("cell " + circuit.cells[cell].name + " is on two chains");
            circuit.scan_index[cell] = static_cast<int>(circuit.scan_cells.size());
            circuit.scan_cells.push_back(cell);
        }
    for (size_t id = 0; id < circuit.cells.size(); ++id) {
        int cell = static_cast<int>(id);
        if (!circuit.sequential(cell))
            continue;
        bool on_chain = circuit.scan_index[cell] >= 0;
        bool off_chain = circuit.offchain.count(cell) > 0;
        if (on_chain == off_chain)
            throw Error("flop " + circuit.cells[cell].name +
                        (on_chain ? " is both on a chain and off-chain" : " is neither on a chain nor off-chain"));
    }

    // clock network: the combinational fan-out of clk
    circuit.clock_net.assign(nets, 0);
    std::vector<int> work = {circuit.net_clk};
    circuit.clock_net[circuit.net_clk] = 1;
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        for (const auto &load : circuit.loads[net]) {
            Kind kind = circuit.kind(load.cell);
            if (kind != Kind::comb && kind != Kind::icg)
                continue;
            for (int out : circuit.cells[load.cell].out)
                if (!circuit.clock_net[out]) {
                    circuit.clock_net[out] = 1;
                    work.push_back(out);
                }
        }
    }

    // in-frame order; the asynchronous pins of dffasr act within the frame
    size_t count = circuit.cells.size();
    std::vector<int> pending(count, 0);
    std::vector<std::vector<int>> after(count);
    auto frame_inputs = [&](int cell) {
        std::vector<int> pins;
        const CellType &type = circuit.type_of(cell);
        if (type.kind == Kind::comb || type.kind == Kind::icg)
            for (size_t pin = 0; pin < type.inputs.size(); ++pin)
                pins.push_back(static_cast<int>(pin));
        else if (type.kind == Kind::dffasr)
            pins = {type.pin_resetn, type.pin_setn};
        return pins;
    };
    for (size_t id = 0; id < count; ++id)
        for (int pin : frame_inputs(static_cast<int>(id))) {
            int driver = circuit.driver_cell[circuit.cells[id].in[pin]];
            if (driver >= 0) {
                ++pending[id];
                after[driver].push_back(static_cast<int>(id));
            }
        }
    circuit.rank.assign(count, -1);
    std::vector<int> ready;
    for (size_t id = 0; id < count; ++id)
        if (pending[id] == 0)
            ready.push_back(static_cast<int>(id));
    int next = 0;
    for (size_t head = 0; head < ready.size(); ++head) {
        int cell = ready[head];
        circuit.rank[cell] = next++;
        for (int other : after[cell])
            if (--pending[other] == 0)
                ready.push_back(other);
    }
    if (static_cast<size_t>(next) != count)
        throw Error("the combinational logic has a loop (" + std::to_string(count - next) + " cells)");
}

} // namespace

bool Circuit::sequential(int cell) const {
    Kind k = kind(cell);
    return k == Kind::sdff || k == Kind::dff || k == Kind::dffasr;
}

Circuit read_circuit(const std::string &path) {
    std::ifstream file(path);
    if (!file)
        throw Error("cannot read " + path);
    Circuit circuit;
    std::string line;
    int number_line = 0;
    bool ended = false;
    std::vector<std::vector<char>> has_function;
    while (std::getline(file, line)) {
        ++number_line;
        std::string where = path + ":" + std::to_string(number_line);
        auto words = split(line);
        if (words.empty())
            continue;
        if (ended)
            throw Error(where + ": text after end");
        const std::string &key = words[0];
        auto need = [&](size_t count) {
            if (words.size() < count)
                throw Error(where + ": short " + key + " line");
        };
        if (key == "circuit") {
            need(2);
            circuit.module = words[1];
        } else if (key == "liberty") {
            need(2);
        } else if (key == "net") {
            need(3);
            if (number(words[1], where) != static_cast<int>(circuit.net_names.size()))
                throw Error(where + ": net ids out of order");
            circuit.net_names.push_back(words[2]);
        } else if (key == "input" || key == "output") {
            need(3);
            int net = number(words[1], where);
            if (net < 0 || net >= static_cast<int>(circuit.net_names.size()))
                throw Error(where + ": unknown net");
            (key == "input" ? circuit.inputs : circuit.outputs).push_back({net, words[2]});
        } else if (key == "type") {
            need(5);
            if (number(words[1], where) != static_cast<int>(circuit.types.size()))
                throw Error(where + ": type ids out of order");
            CellType type;
            type.master = words[2];
            type.kind = parse_kind(words[3], where);
            size_t at = 4;
            int inputs = number(words[at++], where);
            need(at + inputs + 1);
            for (int pin = 0; pin < inputs; ++pin)
                type.inputs.push_back(words[at++]);
            int outputs = number(words[at++], where);
            if (words.size() != at + outputs)
                throw Error(where + ": pin count does not match");
            for (int pin = 0; pin < outputs; ++pin)
                type.outputs.push_back(words[at++]);
            type.programs.assign(outputs, {});
            resolve_pins(type);
            circuit.types.push_back(type);
            has_function.emplace_back(outputs, 0);
        } else if (key == "function") {
            need(4);
            int id = number(words[1], where);
            if (id < 0 || id >= static_cast<int>(circuit.types.size()))
                throw Error(where + ": unknown type");
            CellType &type = circuit.types[id];
            auto found = std::find(type.outputs.begin(), type.outputs.end(), words[2]);
            if (found == type.outputs.end())
                throw Error(where + ": unknown output " + words[2]);
            size_t pin = found - type.outputs.begin();
            type.programs[pin] = compile(type, {words.begin() + 3, words.end()}, where);
            has_function[id][pin] = 1;
        } else if (key == "cell") {
            need(4);
            if (number(words[1], where) != static_cast<int>(circuit.cells.size()))
                throw Error(where + ": cell ids out of order");
            Cell cell;
            cell.name = words[2];
            cell.type = number(words[3], where);
            if (cell.type < 0 || cell.type >= static_cast<int>(circuit.types.size()))
                throw Error(where + ": unknown type");
            const CellType &type = circuit.types[cell.type];
            if (words.size() != 4 + type.inputs.size() + type.outputs.size())
                throw Error(where + ": net count does not match type " + type.master);
            size_t at = 4;
            auto net_at = [&]() {
                int net = number(words[at++], where);
                if (net < 0 || net >= static_cast<int>(circuit.net_names.size()))
                    throw Error(where + ": unknown net");
                return net;
            };
            for (size_t pin = 0; pin < type.inputs.size(); ++pin)
                cell.in.push_back(net_at());
            for (size_t pin = 0; pin < type.outputs.size(); ++pin)
                cell.out.push_back(net_at());
            circuit.cells.push_back(cell);
        } else if (key == "chain") {
            need(5);
            Chain chain;
            if (number(words[1], where) != static_cast<int>(circuit.chains.size()))
                throw Error(where + ": chains out of order");
            chain.scan_in = words[2];
            chain.scan_out = words[3];
            int length = number(words[4], where);
            if (words.size() != 5 + static_cast<size_t>(length))
                throw Error(where + ": chain length does not match");
            for (int at = 0; at < length; ++at) {
                int cell = number(words[5 + at], where);
                if (cell < 0 || cell >= static_cast<int>(circuit.cells.size()))
                    throw Error(where + ": unknown cell");
                chain.cells.push_back(cell);
            }
            circuit.chains.push_back(chain);
        } else if (key == "offchain") {
            need(3);
            int cell = number(words[1], where);
            int state = number(words[2], where);
            if (cell < 0 || cell >= static_cast<int>(circuit.cells.size()) || (state != 0 && state != 1))
                throw Error(where + ": bad offchain line");
            circuit.offchain[cell] = state;
        } else if (key == "end") {
            ended = true;
        } else {
            throw Error(where + ": unknown record " + key);
        }
    }
    if (!ended)
        throw Error(path + ": no end line, the file is incomplete");
    for (size_t id = 0; id < circuit.types.size(); ++id) {
        Kind kind = circuit.types[id].kind;
        if (kind != Kind::comb && kind != Kind::icg)
            continue;
        for (size_t pin = 0; pin < has_function[id].size(); ++pin)
            if (!has_function[id][pin])
                throw Error("type " + circuit.types[id].master + " has no function for " +
                            circuit.types[id].outputs[pin]);
    }
    derive(circuit);
    return circuit;
}

std::vector<Fault> read_faults(const std::string &path, const Circuit &circuit) {
    std::ifstream file(path);
    if (!file)
        throw Error("cannot read " + path);
    std::vector<Fault> faults;
    std::string line;
    int number_line = 0;
    bool header = false;
    while (std::getline(file, line)) {
        ++number_line;
        std::string where = path + ":" + std::to_string(number_line);
        auto words = split(line);
        if (words.empty())
            continue;
        if (words[0] == "sites") {
            header = true;
            continue;
        }
        if (words[0] != "fault" || words.size() != 6)
            throw Error(where + ": unparsed line");
        Fault fault;
        fault.id = number(words[1], where);
        if (fault.id != static_cast<int>(faults.size()))
            throw Error(where + ": fault ids out of order");
        fault.site = words[2];
        fault.value = number(words[3], where);
        fault.group = words[4];
        fault.members = number(words[5], where);
        if (fault.value != 0 && fault.value != 1)
            throw Error(where + ": stuck value must be 0 or 1");
        if (fault.group != "capture" && fault.group != "shift" && fault.group != "tied0" && fault.group != "tied1")
            throw Error(where + ": unknown group " + fault.group);

        // site: a port, or instance/pin
        auto input = circuit.input_by_name.find(fault.site);
        auto output = circuit.output_by_name.find(fault.site);
        if (input != circuit.input_by_name.end()) {
            fault.net = circuit.inputs[input->second].net;
        } else if (output != circuit.output_by_name.end()) {
            fault.net = circuit.outputs[output->second].net;
        } else {
            size_t slash = fault.site.rfind('/');
            if (slash == std::string::npos)
                throw Error(where + ": unknown site " + fault.site);
            auto cell = circuit.cell_by_name.find(fault.site.substr(0, slash));
            if (cell == circuit.cell_by_name.end())
                throw Error(where + ": unknown instance in " + fault.site);
            std::string pin = fault.site.substr(slash + 1);
            const CellType &type = circuit.type_of(cell->second);
            auto in = std::find(type.inputs.begin(), type.inputs.end(), pin);
            auto out = std::find(type.outputs.begin(), type.outputs.end(), pin);
            if (in != type.inputs.end()) {
                fault.cell = cell->second;
                fault.pin = static_cast<int>(in - type.inputs.begin());
            } else if (out != type.outputs.end()) {
                fault.net = circuit.cells[cell->second].out[out - type.outputs.begin()];
            } else {
                throw Error(where + ": unknown pin in " + fault.site);
            }
        }
        faults.push_back(fault);
    }
    if (!header)
        throw Error(path + ": no sites line");
    return faults;
}

std::vector<int> read_ids(const std::string &path) {
    std::ifstream file(path);
    if (!file)
        throw Error("cannot read " + path);
    std::vector<int> ids;
    std::string line;
    int number_line = 0;
    while (std::getline(file, line)) {
        ++number_line;
        auto words = split(line);
        if (words.empty())
            continue;
        if (words.size() != 1)
            throw Error(path + ":" + std::to_string(number_line) + ": one fault id per line");
        ids.push_back(number(words[0], path + ":" + std::to_string(number_line)));
    }
    return ids;
}
