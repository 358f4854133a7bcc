#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

enum class Kind { comb, tie0, tie1, icg, sdff, dff, dffasr, sram };

enum Op : int { op_not = -1, op_and = -2, op_or = -3, op_xor = -4 };

struct CellType {
    std::string master;
    Kind kind;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
    // per output: postfix program, a value >= 0 pushes that input pin
    std::vector<std::vector<int>> programs;
    int pin_d = -1, pin_se = -1, pin_si = -1, pin_clk = -1, pin_resetn = -1, pin_setn = -1;
    int pin_ce = -1, pin_we = -1;
    std::vector<int> pin_addr, pin_wd;
};

struct Cell {
    std::string name;
    int type;
    std::vector<int> in;
    std::vector<int> out;
};

struct Port {
    int net;
    std::string name;
};

struct Chain {
    std::string scan_in, scan_out;
    std::vector<int> cells;
};

struct Fault {
    int id;
    std::string site;
    int value;
    std::string group;
    int members;
    // resolved site: a whole net, or one input pin of a cell
    int net = -1;
    int cell = -1;
    int pin = -1;
};

struct Load {
    int cell;
    int pin;
};

struct Circuit {
    std::string module;
    std::vector<std::string> net_names;
    std::vector<Port> inputs, outputs;
    std::vector<CellType> types;
    std::vector<Cell> cells;
    std::vector<Chain> chains;
    std::unordered_map<int, int> offchain;

    // derived
    std::vector<int> driver_cell, driver_output, driver_input;
    std::vector<std::vector<Load>> loads;
    std::vector<int> scan_cells;
    std::vector<int> scan_index;
    std::vector<int> pattern_inputs;
    int net_clk = -1, net_test_mode = -1, net_scan_en = -1;
    std::vector<int> scan_in_nets;
    std::vector<char> clock_net;
    std::vector<int> rank;
    std::unordered_map<std::string, int> cell_by_name, input_by_name, output_by_name;

    bool sequential(int cell) const;
    Kind kind(int cell) const { return types[cells[cell].type].kind; }
    const CellType &type_of(int cell) const { return types[cells[cell].type]; }
};

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

Circuit read_circuit(const std::string &path);
std::vector<Fault> read_faults(const std::string &path, const Circuit &circuit);
std::vector<int> read_ids(const std::string &path);
