#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include "Vlc_fast_products.h"
#include "verilated.h"

static Vlc_fast_products* top;

static void tick() {
    top->clk = 0;
    top->pclk = 0;
    top->eval();
    top->clk = 1;
    top->pclk = 1;
    top->eval();
}

static void apb_write(uint32_t address, uint32_t data) {
    top->psel = 1;
    top->penable = 0;
    top->pwrite = 1;
    top->paddr = address;
    top->pwdata = data;
    tick();
    top->penable = 1;
    tick();
    top->psel = 0;
    top->penable = 0;
    tick();
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s FIRST_LAMBDA LAST_LAMBDA\n", argv[0]);
        return 2;
    }
    const uint32_t first = std::strtoul(argv[1], nullptr, 0);
    const uint32_t last = std::strtoul(argv[2], nullptr, 0);
    top = new Vlc_fast_products;

    // RESET
    top->rst_n = 0;
    top->set_take = 0;
    top->psel = 0;
    top->penable = 0;
    for (int cycle = 0; cycle < 4; cycle++) tick();
    top->rst_n = 1;
    tick();
    top->set_take = 1;

    uint64_t pairs = 0;
    for (uint32_t lambda = first; lambda <= last; lambda++) {
        // Commit lambda and let the four-phase handshake settle
        apb_write(0x00C, lambda);
        apb_write(0x004, 1);
        for (int cycle = 0; cycle < 12; cycle++) tick();
        if (top->active_lambda != lambda || top->set_request) {
            std::printf("FAIL lambda %u was not taken (active lambda %u)\n", lambda, top->active_lambda);
            return 1;
        }

        for (uint32_t rate = 0; rate < 65536; rate++) {
            top->cost_data = (uint64_t(rate & 0xFFF) << 48) | (uint64_t(rate) << 32);
            top->eval();
            const uint32_t rate_expected = lambda * rate;
            const uint32_t split_expected = lambda * (rate & 0xFFF);
            if (top->rate_product != rate_expected || top->split_product != split_expected) {
                std::printf("FAIL lambda %u rate %u: lambda * R %u (expected %u), lambda * Rs %u (expected %u)\n", lambda,
                            rate, top->rate_product, rate_expected, top->split_product, split_expected);
                return 1;
            }
            pairs++;
        }
    }
    std::printf("PASS products for lambda %u to %u: %llu pairs\n", first, last, (unsigned long long)pairs);
    top->final();
    delete top;
    return 0;
}
