#!/bin/sh
set -e
cd "$(dirname "$0")/.."
mkdir -p build/atpg/bin
g++ -O2 -std=c++17 -pthread -Wall -Wextra -o build/atpg/bin/generate \
    atpg/generate.cpp atpg/generate_circuit.cpp atpg/generate_frame.cpp atpg/generate_sram.cpp -lz3
