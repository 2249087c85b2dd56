#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vtb_forward_unit.h"
#include "verilated.h"

// one stimulus line per clock edge; the idle port, swap, busy and coef_sel
// are recorded as sampled by that edge, the registered outputs after it
int main(int argc, char **argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE SEED\n", argv[0]);
    return 2;
  }
  std::FILE *in = std::fopen(argv[1], "r");
  std::FILE *out = std::fopen(argv[2], "w");
  if (!in || !out) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(std::atoi(argv[3]));
  auto top = std::make_unique<Vtb_forward_unit>(context.get());

  top->clk = 0;
  top->eval();

  unsigned rst, tx_valid, tx_i, tx_q, bypass, host_swap, host_en, host_we;
  unsigned host_tap, host_addr, host_wdata, build_start, build_abort;
  unsigned coef_load, coef_load_sel, coef_load_re, coef_load_im;
  while (std::fscanf(in, "%u %u %x %x %u %u %u %u %u %u %x %u %u %u %u %x %x",
                     &rst, &tx_valid, &tx_i, &tx_q, &bypass, &host_swap,
                     &host_en, &host_we, &host_tap, &host_addr, &host_wdata,
                     &build_start, &build_abort, &coef_load, &coef_load_sel,
                     &coef_load_re, &coef_load_im) == 17) {
    top->rst = rst;
    top->tx_valid = tx_valid;
    top->tx_i = tx_i;
    top->tx_q = tx_q;
    top->bypass = bypass;
    top->host_swap = host_swap;
    top->host_en = host_en;
    top->host_we = host_we;
    top->host_tap = host_tap;
    top->host_addr = host_addr;
    top->host_wdata = host_wdata;
    top->build_start = build_start;
    top->build_abort = build_abort;
    top->coef_load = coef_load;
    top->coef_load_sel = coef_load_sel;
    top->coef_load_re = coef_load_re;
    top->coef_load_im = coef_load_im;
    top->eval();

    std::fprintf(out, "%u %u %u %u %u %u %07x %u %u ", top->idle_en,
                 top->idle_we, top->idle_tap, top->idle_addr, top->swap,
                 top->build_swap, top->idle_wdata, top->build_busy,
                 top->coef_sel);

    top->clk = 1;
    top->eval();
    std::fprintf(out, "%u %04x %04x %u %04x %04x %u %07x\n", top->pd_valid,
                 top->pd_i, top->pd_q, top->sample_valid, top->sample_i,
                 top->sample_q, top->bank, top->idle_rdata);

    top->clk = 0;
    top->eval();
  }

  top->final();
  std::fclose(in);
  std::fclose(out);
  return 0;
}
