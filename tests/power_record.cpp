// Erft-HDR port recorder

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "verilated.h"
#include "Vpower_tb.h"
#include "Vpower_tb___024root.h"
#include "power_ports.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const auto top = std::make_unique<Vpower_tb>(context.get(), "TOP");
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "power_record: time precision is not 1 ps\n");
        return 2;
    }

    // Open the port record
    const char* path = std::getenv("PORT_RECORD");
    FILE* record = std::fopen(path ? path : "ports.txt", "w");
    if (!record) {
        std::perror("power_record");
        return 2;
    }
    auto* root = top->rootp;
#define READ(name) static_cast<unsigned long>(root->erft_hdr_tb__DOT__##name),
    unsigned long last[] = {POWER_INPUTS(READ) POWER_OUTPUTS(READ)};
    bool first = true;

    // Write a line at every time step in which a port changed
    while (!context->gotFinish()) {
        top->eval();
        const unsigned long now[] = {POWER_INPUTS(READ) POWER_OUTPUTS(READ)};
        bool changed = first;
        for (size_t index = 0; index < sizeof now / sizeof now[0]; ++index) changed |= now[index] != last[index];
        if (changed) {
            std::fprintf(record, "%llu", static_cast<unsigned long long>(context->time()));
            for (size_t index = 0; index < sizeof now / sizeof now[0]; ++index) {
                std::fprintf(record, " %lx", now[index]);
                last[index] = now[index];
            }
            std::fputc('\n', record);
            first = false;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
#undef READ
    top->final();
    return std::fclose(record) == 0 ? 0 : 2;
}
