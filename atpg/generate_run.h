#pragma once

#include <chrono>
#include <cstdint>
#include <ostream>
#include <string>

#include "generate_circuit.h"

struct Options {
    std::string mode;
    std::string circuit;
    std::string targets;
    std::string out;
    std::string status;
    std::string evidence;
    std::string trace;
    uint64_t seed = 1;
    int per_fault_ms = 10000;
    double total_s = 0;
    int threads = 4;
    int count = 8;
    int pulses = 3;
};

class Deadline {
public:
    explicit Deadline(double seconds)
        : start(std::chrono::steady_clock::now()), limit_ms(seconds > 0 ? static_cast<long>(seconds * 1000) : -1) {}
    long elapsed_ms() const {
        return std::chrono::duration_cast<std::chrono::milliseconds>(std::chrono::steady_clock::now() - start).count();
    }
    // time left for the next job, at most per_job_ms
    long budget_ms(long per_job_ms) const {
        if (limit_ms < 0)
            return per_job_ms;
        long left = limit_ms - elapsed_ms();
        return left < per_job_ms ? (left > 0 ? left : 0) : per_job_ms;
    }

private:
    std::chrono::steady_clock::time_point start;
    long limit_ms;
};

class Random {
public:
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next() {
        uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
    int bit() { return static_cast<int>(next() >> 63); }

private:
    uint64_t state;
};

void write_header(std::ostream &out, const Circuit &circuit);
int run_sram(const Circuit &circuit, const Options &options);
