#include "Vwindow_power.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(const char* name) {
    const std::string found = Verilated::commandArgsPlusMatch(name);
    const std::string prefix = std::string{"+"} + name;
    return found.size() > prefix.size() ? found.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vwindow_power>(context.get());

    // The trace closes at +saif_stop_ps before that instant is evaluated, and
    // the run ends there, so that two traces stopped at the window's ends
    // differ by the window alone.
    const std::string saif_name = plusarg("saif=");
    const std::string stop_text = plusarg("saif_stop_ps=");
    const uint64_t stop = stop_text.empty() ? UINT64_MAX : std::strtoull(stop_text.c_str(), nullptr, 10);
    auto saif = std::make_unique<VerilatedSaifC>();
    bool tracing = !saif_name.empty();
    if (tracing) {
        top->trace(saif.get(), 99);
        saif->open(saif_name.c_str());
    }

    bool clock = false;
    bool stub_seen = false;
    bool candidate = false;
    bool end_pending = false;
    uint64_t last_rise = 0;
    uint64_t first_stub = 0;
    uint64_t candidate_end = 0;
    uint64_t candidate_words = 0;
    uint64_t rises = 0;
    uint64_t stub_rise_count = 0;
    uint64_t end_rise_count = 0;
    uint64_t stub_seen_at = 0;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // window edges on the core_clk rising edges
        if (top->core_clk && !clock) {
            last_rise = now;
            rises++;
            if (candidate && top->candidate_valid) candidate_words++;
            if (end_pending) {
                candidate_end = now;
                end_rise_count = rises;
                end_pending = false;
            }
        }
        clock = top->core_clk;
        if (!stub_seen && top->stub_valid) {
            stub_seen = true;
            stub_seen_at = now;
            first_stub = last_rise;
            stub_rise_count = rises;
        }
        if (!candidate && top->candidate_valid) candidate_words++;
        if (candidate && !top->candidate_valid) {
            if (last_rise == now) {
                candidate_end = now;
                end_rise_count = rises;
            } else {
                end_pending = true;
            }
        }
        candidate = top->candidate_valid;

        if (tracing) saif->dump(now);
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (tracing && next >= stop) {
            saif->dump(stop);
            saif->close();
            tracing = false;
            break;
        }
        context->time(next);
    }
    top->final();
    if (tracing) saif->close();

    std::printf("WINDOW end_of_simulation_ps %" PRIu64 "\n", context->time());
    std::printf("WINDOW core_clk_rises %" PRIu64 "\n", rises);
    if (stub_seen) {
        std::printf("WINDOW first_stub_seen_ps %" PRIu64 "\n", stub_seen_at);
        std::printf("WINDOW start_ps %" PRIu64 " rise %" PRIu64 "\n", first_stub, stub_rise_count);
    }
    if (candidate_end) {
        std::printf("WINDOW candidate_words %" PRIu64 "\n", candidate_words);
        std::printf("WINDOW end_ps %" PRIu64 " rise %" PRIu64 "\n", candidate_end, end_rise_count);
    }
    if (candidate || end_pending) std::printf("WINDOW candidate_open_at_end\n");
    return 0;
}
