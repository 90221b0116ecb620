#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "verilated.h"
#include TOP_HEADER
#include "shift_clocks.h"

// arguments: cycles past the longest chain, then the length and inversion count of each chain
int main(int argc, char** argv) {
    if (argc < 4 || (argc - 2) % 2 != 0) {
        std::fprintf(stderr, "usage: %s EXTRA_CYCLES LENGTH INVERSIONS...\n", argv[0]);
        return 2;
    }
    const int extra = std::atoi(argv[1]);
    std::vector<int> length;
    std::vector<int> inversions;
    for (int i = 2; i < argc; i += 2) {
        length.push_back(std::atoi(argv[i]));
        inversions.push_back(std::atoi(argv[i + 1]));
    }
    const int chains = static_cast<int>(length.size());
    int longest = 0;
    for (int value : length) {
        longest = value > longest ? value : longest;
    }

    VerilatedContext context;
    context.randReset(2);
    TOP_CLASS top{&context};

    // shift mode: scan clock through every root mux, every flop on its scan input
    top.test_mode = 1;
    top.scan_en = 1;
    drive_clocks(top, 0);
    top.eval();

    // one random stream a chain
    const int cycles = longest + extra;
    std::vector<std::vector<uint8_t>> pattern(chains, std::vector<uint8_t>(cycles));
    uint32_t state = 0x2545F491u;
    for (int chain = 0; chain < chains; chain++) {
        for (int cycle = 0; cycle < cycles; cycle++) {
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            pattern[chain][cycle] = state & 1;
        }
    }

    std::vector<long> checked(chains, 0);
    std::vector<long> wrong(chains, 0);
    for (int cycle = 0; cycle < cycles; cycle++) {
        uint64_t scan_in = 0;
        for (int chain = 0; chain < chains; chain++) {
            scan_in |= static_cast<uint64_t>(pattern[chain][cycle]) << chain;
        }
        top.scan_in = scan_in;
        top.eval();
        const uint64_t scan_out = top.scan_out;
        for (int chain = 0; chain < chains; chain++) {
            if (cycle < length[chain]) {
                continue;
            }
            const int expected = pattern[chain][cycle - length[chain]] ^ (inversions[chain] & 1);
            checked[chain]++;
            if (static_cast<int>((scan_out >> chain) & 1) != expected) {
                wrong[chain]++;
            }
        }
        drive_clocks(top, 1);
        top.eval();
        drive_clocks(top, 0);
        top.eval();
    }

    int failed = 0;
    for (int chain = 0; chain < chains; chain++) {
        const bool pass = checked[chain] > 0 && wrong[chain] == 0;
        failed += pass ? 0 : 1;
        std::printf("chain %d: %d flops, %d inversions, %ld bits checked, %ld wrong  %s\n", chain, length[chain],
                    inversions[chain], checked[chain], wrong[chain], pass ? "ok" : "FAIL");
    }
    std::printf("%s: %d of %d chains shift their pattern\n", failed ? "SCAN SHIFT FAIL" : "SCAN SHIFT PASS",
                chains - failed, chains);
    top.final();
    return failed ? 1 : 0;
}
