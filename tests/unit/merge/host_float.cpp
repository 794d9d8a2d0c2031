// Host FP32 arithmetic for checking the reference functions
#include <cmath>
#include <cstdint>
#include <cstring>

static float as_float(uint32_t bits) {
    if (((bits >> 23) & 0xff) == 0) bits &= 0x80000000u;
    float value;
    std::memcpy(&value, &bits, 4);
    return value;
}

static uint32_t as_bits(float value) {
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    if (std::isnan(value)) return 0x7fc00000u;
    if (((bits >> 23) & 0xff) == 0) bits &= 0x80000000u;
    return bits;
}

extern "C" unsigned int host_add(unsigned int a, unsigned int b) {
    volatile float x = as_float(a);
    volatile float y = as_float(b);
    return as_bits(x + y);
}

extern "C" unsigned int host_mul(unsigned int a, unsigned int b) {
    volatile float x = as_float(a);
    volatile float y = as_float(b);
    return as_bits(x * y);
}
