// Erft-HDR activity replay

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Verft_hdr.h"
#include "power_ports.h"

struct Window {
    std::string name;
    uint64_t from;
    uint64_t to;
};

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Verft_hdr>(context.get(), "TOP");
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "power_replay: time precision is not 1 ps\n");
        return 2;
    }

    // Read windows given as +window=NAME,FROM_NS,TO_NS
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {
        char name[64];
        double from, to;
        if (std::sscanf(argv[index], "+window=%63[^,],%lf,%lf", name, &from, &to) == 3)
            windows.push_back({name, static_cast<uint64_t>(from * 1000 + 0.5), static_cast<uint64_t>(to * 1000 + 0.5)});
    }
    const char* prefix = std::getenv("SAIF_PREFIX") ? std::getenv("SAIF_PREFIX") : "activity";
    FILE* record = std::fopen(std::getenv("PORT_RECORD") ? std::getenv("PORT_RECORD") : "ports.txt", "r");
    if (!record) {
        std::perror("power_replay");
        return 2;
    }
    // Give every file a trace of its own, because a closed trace cannot be opened again
    std::unique_ptr<VerilatedSaifC> trace;
    const auto start_trace = [&](const std::string& path, uint64_t time) {
        trace = std::make_unique<VerilatedSaifC>();
        top->trace(trace.get(), 99);
        trace->open(path.c_str());
        trace->dump(time);
    };

    size_t current = 0;
    bool open = false;
    uint64_t previous = 0;
    unsigned long lines = 0, mismatches = 0;
    const char* names[] = {
#define NAME(name) #name,
        POWER_OUTPUTS(NAME)
#undef NAME
    };

    // Apply each recorded step: clocks first, then the other inputs
    uint64_t time;
    while (std::fscanf(record, "%" SCNu64, &time) == 1) {
        unsigned long value[64];
        size_t count = 0;
#define COUNT(name) ++count;
        POWER_INPUTS(COUNT) POWER_OUTPUTS(COUNT)
#undef COUNT
        for (size_t index = 0; index < count; ++index)
            if (std::fscanf(record, "%lx", &value[index]) != 1) {
                std::fprintf(stderr, "power_replay: short line at %" PRIu64 " ps\n", time);
                return 2;
            }
        ++lines;

        // Open a window just ahead of its first step
        // The first dump after open counts a toggle on every bit that is high, so a
        // one-dump start file is written first and its toggles are subtracted later.
        if (!open && current < windows.size() && time >= windows[current].from) {
            if (time < previous + 3) {
                std::fprintf(stderr, "power_replay: no room to open window %s\n", windows[current].name.c_str());
                return 2;
            }
            const std::string base = std::string(prefix) + "_" + windows[current].name;
            start_trace(base + "_start.saif", time - 2);
            trace->close();
            start_trace(base + ".saif", time - 1);
            std::printf("WINDOW %s opened %" PRIu64 "\n", windows[current].name.c_str(), time - 1);
            open = true;
        }

        context->time(time);
        size_t index = 0;
#define APPLY(name) if (index < POWER_CLOCKS) top->name = value[index]; ++index;
        POWER_INPUTS(APPLY)
        top->eval();
        index = 0;
#undef APPLY
#define APPLY(name) if (index >= POWER_CLOCKS) top->name = value[index]; ++index;
        POWER_INPUTS(APPLY)
#undef APPLY
        top->eval();

        // Compare the outputs with the recorded ones
        size_t output = 0;
#define CHECK(name) \
    if (static_cast<unsigned long>(top->name) != value[index + output] && ++mismatches <= 10) \
        std::printf("MISMATCH %s at %" PRIu64 " ps: recorded %lx, replayed %lx\n", names[output], time, \
                    value[index + output], static_cast<unsigned long>(top->name)); \
    ++output;
        POWER_OUTPUTS(CHECK)
#undef CHECK

        if (open) trace->dump(time);
        if (open && time >= windows[current].to) {
            trace->close();
            std::printf("WINDOW %s closed %" PRIu64 "\n", windows[current].name.c_str(), time);
            open = false;
            ++current;
        }
        previous = time;
    }
    if (open) trace->close();
    top->final();
    std::fclose(record);
    std::printf("REPLAY %lu steps, %lu output mismatches, %zu of %zu windows\n", lines, mismatches, current,
                windows.size());
    return mismatches == 0 && current == windows.size() ? 0 : 1;
}
